[tasks]
repeat
words

[options]
mode bmc
depth 16

[engines]
smtbmc z3

[script]
read_json model.json
cutpoint -blackbox
repeat: chformal -assert -remove peer_bypass_repeat/*_last_word_*
words: chformal -assert -remove peer_bypass_repeat/never_meet
prep -top peer_bypass_repeat

[files]
model.json
