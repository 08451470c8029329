# A stage's database timed as the stage left it: the functional constraints
# behind the built tree, and the stage's extracted parasitics, or placement
# estimates where it has none. The kit's Liberty is read before. Returns
# what the parasitics are, for the reports. Used by the hold census and the
# port spread, which read a stage and build nothing.
proc read_stage_for_timing {stage} {
    global results_dir platform_dir env
    read_db $results_dir/$stage.odb
    set ::clock_tree_built 1
    read_constraints $env(SDC_FILE)
    source $platform_dir/setRC.tcl
    if {[file exists $results_dir/$stage.spef]} {
        read_spef $results_dir/$stage.spef
        return "extracted ($stage.spef)"
    }
    estimate_parasitics -placement
    return "placement estimates"
}
