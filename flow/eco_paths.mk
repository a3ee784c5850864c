# Long nets of the worst paths routed again after the finishing rounds
# (flow/eco_paths.tcl), run by 'make eco-paths' on the signoff command's
# extraction of the finishing rounds' result; not a stage of the flow. Its hold
# repair and antenna rounds are those of the finishing rounds
# (flow/eco_finish.mk, flow/eco.mk), and so is VSE_ECO_DRIVE_REACH.
#
# Endpoints whose setup slack on the extraction is under this margin (ns)
# have their worst path searched for long nets.
export VSE_ECO_PATH_MARGIN = 0.05
# A net on such a path whose wire delay to the path's load exceeds this (ns),
# or whose capacitance exceeds VSE_ECO_PATH_CAP (pF), with that load beyond
# VSE_ECO_DRIVE_REACH of the driver, is routed again up to
# VSE_ECO_PATH_TOP_LAYER. On the finishing result of signoff-16 the worst
# path's wires took 0.368 and 0.230 ns, the other wires on it under 0.10 ns,
# and its launching flop drove 0.177 pF.
export VSE_ECO_PATH_ARC = 0.15
export VSE_ECO_PATH_CAP = 0.1
# TopMetal1 runs north-south, over the macros, which block Metal2 and Metal4
export VSE_ECO_PATH_TOP_LAYER = TopMetal1
