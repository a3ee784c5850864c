# Logic patch after the finishing rounds (flow/eco_patch.tcl), run by
# 'make eco-patch' on the signoff command's extraction of the finishing
# rounds' result. Included by the top Makefile before the stage list, so
# that the patch file is one of the stage's inputs. Its hold repair and
# antenna rounds are those of the finishing rounds (flow/eco_finish.mk,
# flow/eco.mk).
#
# The patch for the database of the flow at 90b3bc8 on the RTL of f2be0d3
# (signoff-16): two gates of a clock-gate enable cloned south of the tree
# column (design review R35). A database from other RTL or flow needs its
# own patch, or none: the patch stops on the first name it does not find.
VSE_ECO_PATCH ?= flow/eco_patch_16.tcl
export VSE_ECO_PATCH
