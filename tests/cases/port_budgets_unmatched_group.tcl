# Fill group with its tag pattern misspelled, so that it matches no engine pin

set index [lsearch -index 0 $port_groups fill_*]
lset port_groups $index 2 {fill_valid fill_tags* fill_beat* fill_data*}
