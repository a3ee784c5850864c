# Flat synthesis of vse for IHP SG13G2, run as: yosys -c synth/vse.tcl
yosys -import

set top vse
set out $::env(SYNTH_OUT)
set rtl $::env(SYNTH_RTL)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {}
foreach name {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
              RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend macros $kit/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
}
file mkdir $out

# Cells the mapper leaves alone, as the platform does: the clock gates, which
# only clockgate places, the bus keeper and the double-drive reset flop
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# Kit cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $cells {*}$macros
read_slang -D SYNTHESIS --top $top --compat=vcs --ignore-assertions {*}$rtl
hierarchy -check -top $top

# Coarse synthesis, flat. FSM extraction is left out: on the slot allocator
# it runs for over half an hour, and the state machines are small.
synth -flatten -nofsm -top $top -run :fine
opt_clean -purge

# Fine synthesis
opt -fast -full
memory_map
opt -full
techmap
opt -fast -purge

# Clock gates from register enables, ahead of flop mapping. The test enable
# is tied low here and moved to test_mode below, so that scan shift clocks
# every flop.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 3
foreach gate [tee -q -s result.string select -list t:sg13g2_slgcp_1] {
  set name [lindex [split $gate /] end]
  connect -port $name SCE test_mode
}

# Flops keep the names of the registers they hold, for equivalence
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $cells {*}$dont_use_args
opt

# Mapping for delay. The script maps each cone for its fastest form and only
# then buffers and sizes; the default script of the flow gives slow logic on
# this kit, and wires at this size leave no room to trade speed for area.
setundef -zero
set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -script [file dirname [info script]]/abc.script -liberty $cells {*}$dont_use_args \
  -constr $constr
splitnets
opt_clean -purge

# Constants from tie cells, which the flow splits one a load
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

check -assert -mapped
set liberty_args {}
foreach lib [list $cells {*}$macros] { lappend liberty_args -liberty $lib }
tee -q -o $out/stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v

# Summary: logic cells without buffers and ties, flops, clock gates, and
# the flops clocked through a gate
proc count {pattern} {
  return [llength [tee -q -s result.string select -list {*}$pattern]]
}
set all [count t:sg13g2_*]
set buffers [count t:sg13g2_buf_*]
set ties [count t:sg13g2_tie*]
set flops [count t:sg13g2_df*]
set gates [count t:sg13g2_slgcp_1]
set gated [count {t:sg13g2_slgcp_1 %x:+[GCLK] %x:+[CLK] t:sg13g2_df* %i}]
set macros_used [count t:RM_IHPSG13_*]
set file [open $out/summary.txt w]
puts $file "logic_cells [expr {$all - $buffers - $ties}]"
puts $file "buffers $buffers"
puts $file "flops $flops"
puts $file "clock_gates $gates"
puts $file "gated_flops $gated"
puts $file [format "gated_share_pct %.1f" [expr {100.0 * $gated / max($flops, 1)}]]
puts $file "macros $macros_used"
close $file
