# me_engine power grid: M1/M2 rails, M5/M6 straps, SRAM pins joined from M4 to M5

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 straps every 16 rows (4.32 um) for each net, as the drop budget asks,
# M5 every 20 rows. M6 carries the block pins that the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs block M1 to M4, so the core's M5 straps run over them and take
# their M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $bank_master $current_master] -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Tag SRAMs get M5 straps of their own, 1.08 um apart for each net, with a
# VDD strap over the middle of the macro. The core straps, 5.4 um apart,
# met a 6.08 um wide tag SRAM once per net near its edge, and its current
# then ran over 2.4 um of the thin M4 supply pins, which dropped 8.1 mV.
define_pdn_grid -name tags -voltage_domains CORE -macro -cells $tag_master -halo {1.0 0.5 1.0 0.5}
add_pdn_stripe -grid tags -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.34
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6}

pdngen

# A strap that crosses a macro's pin edge would put its M4 landing pads 27 nm
# from the pin stubs (bank 7), under the 40 nm that M4 spacing needs. Those
# vias go, and each macro keeps the vias of its other straps.
set cleared [clear_vias_at_pin_edges {VDD VSS} 0.12]
puts "pin edge vias removed: $cleared"
