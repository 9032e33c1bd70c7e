# Tallies, netlist and models for the netlist simulations

passed=0
failed=0

judge() {
    if [ "$1" = 1 ]; then
        printf 'pass  %-24s %s\n' "$2" "$3"
        passed=$((passed + 1))
    else
        printf 'FAIL  %-24s %s\n' "$2" "$3"
        failed=$((failed + 1))
    fi
}

finish() {
    echo "$name: $passed passed, $failed failed"
    exit $((failed > 0))
}

# Netlist of the newest database (or PAE_CHECK_ODB), with the edit of PAE_CHECK_EDIT if one is given
write_netlist() {
    export PAE_CHECK_NETLIST=$work/netlist.v
    if ! timeout 600 openroad -exit -no_init -threads 4 scripts/write_netlist.tcl > "$work/netlist.log" 2>&1 \
        || [ ! -s "$PAE_CHECK_NETLIST" ]; then
        judge 0 netlist "openroad did not write the netlist, see $work/netlist.log"
        finish
    fi
    echo "  database $(sed -n 's/^database //p' "$work/netlist.log")"
    grep -E '^(edit|changed): ' "$work/netlist.log" | sed -e 's/^edit: /  deliberate bad input applied: /' -e 's/^changed: /    /'
}

# The kit's cell models, and run-time copies of the SRAM models
# The copies print no access messages, and declare the memory ahead of its first use, which Icarus requires.
cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
copy_sram_models() {
    mkdir -p "$work/sram"
    for sram in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
        sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
            -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
            -e 's/^\( *parameter T_HOLD = .*\)$/\1\n  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];/' \
            "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$sram.v" > "$work/sram/$sram.v"
    done
}

# Flops and latches get one unit of delay. The models give clock buffers none, so with zero-delay flops a shift
# across two branches of the tree would rest on the simulator's event order.
compile_netlist() {
    local top=$1
    local bench=$2
    if ! iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#1' -s "$top" -o "$work/sim.vvp" \
        "$bench" "$PAE_CHECK_NETLIST" "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" \
        "$work"/sram/*.v > "$work/compile.log" 2>&1; then
        judge 0 compile "iverilog failed, see $work/compile.log"
        finish
    fi
}
