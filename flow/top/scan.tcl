# Top scan flop swap

source flow/top/settings.tcl
source flow/common/scan.tcl
read_db $top_build/pdn.odb

set block [ord::get_db_block]

# Swap the flops
# OpenROAD's scan_replace crashes on this kit, so the swap is done on the database. Only the top's
# own flops are swapped, because the lanes are hardened blocks with their chains inside. The clock
# gates keep their test enable on scan_en from the RTL. The chains are stitched after global
# placement, when the flops have their places.
set swapped [swap_scan_flops $block scan_en]
puts "scan: swapped $swapped flops for scan flops"
global_connect

# Check the scan flops' supplies and the clock gates' test enable
set enable_net [[$block findBTerm scan_en] getNet]
set gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    foreach pin {VDD VSS} {
      if {[[$inst findITerm $pin] getNet] ne [$block findNet $pin]} {
        error "scan flop [$inst getName] has $pin unconnected"
      }
    }
  } elseif {[string match ICG* $master_name]} {
    if {[[$inst findITerm SE] getNet] ne $enable_net} {
      error "clock gate [$inst getName] has its test enable off scan_en"
    }
    incr gates
  }
}
puts "scan: $gates clock gates with their test enable on scan_en"

write_db $top_build/scan.odb
puts "scan: wrote $top_build/scan.odb"
