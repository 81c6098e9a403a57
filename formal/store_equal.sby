[tasks]
release
control
derivative
reach
fault
mutant fault

[options]
release:
mode prove
depth 1
control:
mode prove
aigsmt z3
derivative:
mode prove
depth 1
reach:
mode cover
depth 40
fault:
mode bmc
depth 20
mutant:
depth 26
--

[engines]
release: smtbmc yices
control: abc pdr
derivative: smtbmc yices
reach: smtbmc yices
fault: abc bmc3

[script]
read_json model.json
cutpoint -blackbox
~fault: chformal -assume -remove store_equal/g_r30_narrow* store_equal/g_b8_narrow* store_equal/narrow_*
release: chformal -assert -remove store_equal/b8_* store_equal/g_b8_* store_equal/valid_equal store_equal/data_equal
control: chformal -assert -remove store_equal/t:$check store_equal/b8_control_* %d
control: chformal -assume -remove store_equal/preset_* store_equal/g_r30_macro* store_equal/g_b8_macro*
derivative: chformal -assert2assume store_equal/record_* store_equal/g_record* store_equal/r30_* store_equal/g_r30_*
derivative: chformal -assert2assume store_equal/b8_control_*
reach: chformal -assert -remove
fault: chformal -assert -remove store_equal/t:$check store_equal/valid_equal store_equal/data_equal %u %d
prep -top store_equal

[files]
model.json
