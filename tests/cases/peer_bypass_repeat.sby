[options]
mode bmc
depth 16

[engines]
smtbmc z3

[script]
read_json model.json
cutpoint -blackbox
prep -top peer_bypass_repeat

[files]
model.json
