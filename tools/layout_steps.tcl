# steps and options of laypnr's own, which the stages in flow/ call by name

# laypnr's tree builder spends skew on timing unless -max_skew bounds it
proc clock_tree_options {} {
    global tree_max_skew
    return [list -max_skew $tree_max_skew]
}

# paths within 1 ns of failing, each with its share of logic, wire and skew
proc report_path_causes {file} {
    report_failing_paths -format tsv -slack_max 1.0 -max_count 200 -file $file
}

# the router's count of violations on the routed design, routing nothing
proc route_violations {file} {
    utl::teeStringBegin
    detailed_route -check_only -output_drc $file
    set text [utl::teeStringEnd]
    if {![regexp {Number of violations = (\d+)} $text -> count]} { error "route_violations: no count in the router's check" }
    return $count
}
