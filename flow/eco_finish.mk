# Finishing round after the ECO stage (flow/eco_finish.tcl), run by
# 'make eco-finish' on the signoff command's extraction of the ECO's
# result. Included by the top Makefile only, so that a change here reruns
# this round and the final stage, not the ECO. It shares the ECO's settings
# (flow/eco.mk): the barred cells, the drive buffer, the antenna margin and
# rounds.
#
# Rounds, each on the signoff command's extraction of the round before's
# routed result. signoff-14's first round read setup +0.071 ns on the
# extraction with the nets of its two drive buffers at the wire-load model,
# and -0.257 ns on the extraction of its routed result (two endpoints,
# load_words_we to u_model1.read_q through one of those buffers).
export VSE_ECO_FINISH_ROUNDS = 2

# Setup margin of its sizing: ecotest-12's sizing at 0.05 ns read +0.090 ns
# on the extraction with the resized cells' old wires, and +0.091 ns on the
# extraction of its routed result.
export VSE_ECO_FINISH_SETUP_MARGIN = 0.05
# Hold margin of its hold repair, that of the ECO (flow/eco.mk)
export VSE_ECO_FINISH_HOLD_MARGIN = 0.05

# Loads of a slew-miss net further than this from its driver (um, Manhattan)
# get the drive buffer beside the nearest of them, when the driver is at least
# as strong as the buffer (flow/eco_lib.tcl).
# finish-1 put its one drive buffer beside the driver of net16534, whose
# loads stand 830 and 1,270 um away: routed again, the net carried 0.48 pF
# and the far load's slew rose from 1.006 to 1.175 ns (signoff-8).
export VSE_ECO_DRIVE_REACH = 300
