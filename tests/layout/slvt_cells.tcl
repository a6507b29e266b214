# Partition with every other logic cell on SLVT and one buffer of the SRAM flavour, for the Vt check

read_db $::env(SOURCE_DB)
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
set db [ord::get_db]
set block [ord::get_db_block]

set index 0
set swapped 0
set odd ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [$inst isDoNotTouch] } {
    continue
  }
  if { ![regexp {^(.*)_(R|L)$} [$master getName] -> stem] } {
    continue
  }
  if { $odd eq "" && [$db findMaster ${stem}_SRAM] ne "NULL" && [string match BUFx2_* [$master getName]] } {
    $inst swapMaster [$db findMaster ${stem}_SRAM]
    set odd [$inst getName]
    continue
  }
  if { [incr index] % 2 == 0 } {
    set twin [$db findMaster ${stem}_SL]
    if { $twin ne "NULL" && [$inst swapMaster $twin] } {
      incr swapped
    }
  }
}
puts "planted: $swapped cells swapped to SLVT, and $odd to the SRAM flavour"
write_db $::env(BAD_DB)
