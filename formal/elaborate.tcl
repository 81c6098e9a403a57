yosys read_verilog -sv -lib formal/cells.v
yosys read_slang --top $::env(FORMAL_TOP) {*}$::env(FORMAL_FILES)
yosys hierarchy -top $::env(FORMAL_TOP)
yosys proc
yosys flatten

# Small memories become registers, so that the clock gate rewrite sees every register. The macro models keep their
# arrays, which the solver takes whole, and the rewrite moves their ports instead.
yosys memory -nomap
yosys memory_map t:\$mem_v2 r:MEMID=*u_macro.mem %d
yosys opt_clean
yosys write_json $::env(FORMAL_DIR)/elaborated.json
