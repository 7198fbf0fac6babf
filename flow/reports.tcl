foreach corner $timing_corners {
    puts "corner $corner"
    report_check_types -scenes $corner -max_delay -min_delay -digits 1
    report_clock_latency -scenes $corner -digits 1
}
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
