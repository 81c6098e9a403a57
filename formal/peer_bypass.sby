[tasks]
schedule
bypass
words
reach

[options]
schedule:
mode prove
aigsmt z3
bypass:
mode prove
depth 4
words:
mode prove
depth 4
reach:
mode cover
depth 45
--

[engines]
schedule: abc pdr
bypass: smtbmc z3
words: smtbmc z3
reach: smtbmc z3

[script]
read_json model.json
cutpoint -blackbox
schedule: chformal -assert -remove peer_bypass/t:$check peer_bypass/schedule_distinct %d
bypass: chformal -assert -remove peer_bypass/*_last_word_*
bypass: chformal -assert2assume peer_bypass/schedule_distinct
words: chformal -assert -remove peer_bypass/t:$check peer_bypass/*_last_word_* %d
reach: chformal -assert -remove
prep -top peer_bypass

[files]
model.json
