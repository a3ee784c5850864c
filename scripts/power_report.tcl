# Power of one workload from its activity file, from the repository root:
#   ODB=DATABASE.odb SAIF=RUN.saif SCOPE=TOP/bench/dut OUT=PREFIX [SPEF=FILE.spef]
#   openroad -no_init -exit scripts/power_report.tcl
# writes PREFIX.json (report_power) and PREFIX.annotation (pins by activity source).
foreach name {ODB SAIF SCOPE OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}

# Typical corner, as the kit's SRAMs and the sign-off power figure use
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(ODB)
read_sdc constraints/vse_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  puts "parasitics from $::env(SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}

read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation > $::env(OUT).annotation
report_power -format json -digits 6 > $::env(OUT).json
