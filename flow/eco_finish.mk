# Finishing round after the ECO stage (flow/eco_finish.tcl), run by
# 'make eco-finish' on the signoff command's extraction of the ECO's
# result. Included by the top Makefile only, so that a change here reruns
# this round and the final stage, not the ECO. It shares the ECO's settings
# (flow/eco.mk): the barred cells, the drive buffer, the antenna margin and
# rounds.
#
# Setup margin of its sizing: ecotest-12's sizing at 0.05 ns read +0.090 ns
# on the extraction with the resized cells' old wires, and +0.091 ns on the
# extraction of its routed result.
export VSE_ECO_FINISH_SETUP_MARGIN = 0.05
