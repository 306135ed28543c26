# Copy of a layout netlist for the equivalence check: no scan outputs, no taps

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(OUTPUT_NETLIST)
