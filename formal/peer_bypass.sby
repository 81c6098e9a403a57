[tasks]
schedule
bypass
reach

[options]
schedule:
mode prove
aigsmt z3
bypass:
mode prove
depth 4
reach:
mode cover
depth 45
--

[engines]
schedule: abc pdr
bypass: smtbmc z3
reach: smtbmc z3

[script]
read_json model.json
cutpoint -blackbox
schedule: chformal -assert -remove peer_bypass/t:$check peer_bypass/schedule_distinct %d
bypass: chformal -assert2assume peer_bypass/schedule_distinct
reach: chformal -assert -remove
prep -top peer_bypass

[files]
model.json
