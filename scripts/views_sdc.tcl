# Copy of an SDC for writing timing views, without the lines that match a pattern
proc views_sdc {sdc_file out_file pattern} {
  set source_channel [open $sdc_file]
  set lines [split [read $source_channel] \n]
  close $source_channel
  set channel [open $out_file w]
  puts $channel [join [lsearch -all -inline -not -regexp $lines $pattern] \n]
  close $channel
  return $out_file
}
