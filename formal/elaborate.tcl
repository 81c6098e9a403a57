yosys read_verilog -sv -lib formal/cells.v
yosys read_slang --top $::env(FORMAL_TOP) {*}$::env(FORMAL_FILES)
yosys hierarchy -top $::env(FORMAL_TOP)
yosys proc
yosys flatten

# small memories become registers, so that the clock gate rewrite sees every register
yosys memory -nomap
yosys memory_map
yosys opt_clean
yosys write_json $::env(FORMAL_DIR)/elaborated.json
