# VSE search engine, implementation's sign-off configuration
include = "signoff/vse.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vse.v"
odb = "build/flow/results/ihp-sg13g2/vse/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/vse/base/6_final.gds"

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/vse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vse_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vse_bist.sdc"]

# Kit macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan: flops are swapped for scan flops after the floorplan and stitched
# into eight chains after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the physical flow; scan_out is tied low in the RTL"

# Supply feed points: the chip's TopMetal2 taps the TopMetal1 straps at five
# points a rail on the north edge and five on the south edge
[power]
sources.VDD = [["TopMetal1", 300.36, 1828.74], ["TopMetal1", 780.36, 1828.74], ["TopMetal1", 1320.36, 1828.74], ["TopMetal1", 1860.36, 1828.74], ["TopMetal1", 2400.36, 1828.74], ["TopMetal1", 300.36, 15.90], ["TopMetal1", 780.36, 15.90], ["TopMetal1", 1320.36, 15.90], ["TopMetal1", 1860.36, 15.90], ["TopMetal1", 2400.36, 15.90]]
sources.VSS = [["TopMetal1", 270.36, 1829.15], ["TopMetal1", 810.36, 1828.74], ["TopMetal1", 1350.36, 1828.74], ["TopMetal1", 1890.36, 1828.74], ["TopMetal1", 2370.36, 1828.74], ["TopMetal1", 270.36, 15.49], ["TopMetal1", 810.36, 15.90], ["TopMetal1", 1350.36, 15.90], ["TopMetal1", 1890.36, 15.90], ["TopMetal1", 2370.36, 15.90]]
