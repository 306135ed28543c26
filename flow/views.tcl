# Hand-off views of the routed block
#
# VIEW=model writes the functional timing model of the corner whose
# libraries LIB_FILES names. VIEW=abstract writes the LEF abstract and the
# constraints of both modes as they apply to the routed netlist.

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl

read_db $::env(INPUT_DB)
set out $::env(VIEWS_DIR)
file mkdir $out
set ::clock_tree_built 1

switch $::env(VIEW) {
    model {
        # A timing model counts the port driver into every arc it writes, so
        # the model is taken without one and the integrator's driver applies.
        set ::port_driver_in_views 0
        read_sdc $::env(SDC_FUNC)
        set_propagated_clock [all_clocks]
        read_spef $::env(SPEF_FILE)
        set name $::env(DESIGN_TOP)_func_$::env(CORNER)
        write_timing_model -library_name $name -cell_name $::env(DESIGN_TOP) $out/$name.lib
        puts "timing model: $out/$name.lib"
    }
    abstract {
        write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_TOP).lef
        foreach mode {func shift} sdc [list $::env(SDC_FUNC) $::env(SDC_SHIFT)] {
            read_sdc -mode $mode $sdc
            set_mode $mode
            set_propagated_clock [all_clocks]
            write_sdc -mode $mode -digits 3 $out/$::env(DESIGN_TOP)_$mode.sdc
        }
        puts "abstract and constraints: $out"
    }
    default {
        error "views: VIEW must be model or abstract"
    }
}
