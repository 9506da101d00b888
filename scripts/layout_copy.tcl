# Netlist or DEF copy of a placed or routed level, for the gate-level benches and the test cases

source [file join [file dirname [info script]] layout_read.tcl]

proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

read_layout [setting CHECK_DEF] [setting CHECK_LEFS]

# A test case may damage the copy before it is written
if {[setting CHECK_EDIT] ne ""} {
  source [setting CHECK_EDIT]
}

if {[setting CHECK_NETLIST] ne ""} {
  write_verilog [setting CHECK_NETLIST]
}
if {[setting CHECK_COPY] ne ""} {
  write_def [setting CHECK_COPY]
}
