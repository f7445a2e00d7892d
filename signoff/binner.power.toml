# ============================================================================
# binner.power.toml  Supply feed points of the top (generated)
# ============================================================================

# Written by flow/common/bumps.tcl (make bumps) from the top's floorplan:
# 36 VDD and 32 VSS bumps, 50 um apart on each rail, 16 um pads, fed at
# every M9 strap of the rail under each pad. Do not edit by hand.

[power]
sources.VDD = [
  ["M9", 29.080, 25.000],
  ["M9", 18.280, 25.000],
  ["M9", 29.080, 75.000],
  ["M9", 18.280, 75.000],
  ["M9", 29.080, 125.000],
  ["M9", 18.280, 125.000],
  ["M9", 29.080, 175.000],
  ["M9", 18.280, 175.000],
  ["M9", 83.080, 25.000],
  ["M9", 72.280, 25.000],
  ["M9", 83.080, 75.000],
  ["M9", 72.280, 75.000],
  ["M9", 83.080, 125.000],
  ["M9", 72.280, 125.000],
  ["M9", 83.080, 175.000],
  ["M9", 72.280, 175.000],
  ["M9", 126.280, 25.000],
  ["M9", 126.280, 75.000],
  ["M9", 126.280, 125.000],
  ["M9", 126.280, 175.000],
  ["M9", 180.280, 25.000],
  ["M9", 169.480, 25.000],
  ["M9", 180.280, 75.000],
  ["M9", 169.480, 75.000],
  ["M9", 180.280, 125.000],
  ["M9", 169.480, 125.000],
  ["M9", 180.280, 175.000],
  ["M9", 169.480, 175.000],
  ["M9", 223.480, 25.000],
  ["M9", 223.480, 75.000],
  ["M9", 223.480, 125.000],
  ["M9", 223.480, 175.000],
  ["M9", 277.480, 25.000],
  ["M9", 266.680, 25.000],
  ["M9", 277.480, 75.000],
  ["M9", 266.680, 75.000],
  ["M9", 277.480, 125.000],
  ["M9", 266.680, 125.000],
  ["M9", 277.480, 175.000],
  ["M9", 266.680, 175.000],
  ["M9", 331.480, 25.000],
  ["M9", 320.680, 25.000],
  ["M9", 331.480, 75.000],
  ["M9", 320.680, 75.000],
  ["M9", 331.480, 125.000],
  ["M9", 320.680, 125.000],
  ["M9", 331.480, 175.000],
  ["M9", 320.680, 175.000],
  ["M9", 374.680, 25.000],
  ["M9", 374.680, 75.000],
  ["M9", 374.680, 125.000],
  ["M9", 374.680, 175.000],
  ["M9", 428.680, 25.000],
  ["M9", 417.880, 25.000],
  ["M9", 428.680, 75.000],
  ["M9", 417.880, 75.000],
  ["M9", 428.680, 125.000],
  ["M9", 417.880, 125.000],
  ["M9", 428.680, 175.000],
  ["M9", 417.880, 175.000],
]
sources.VSS = [
  ["M9", 48.280, 50.000],
  ["M9", 48.280, 100.000],
  ["M9", 48.280, 150.000],
  ["M9", 48.280, 200.000],
  ["M9", 102.280, 50.000],
  ["M9", 91.480, 50.000],
  ["M9", 102.280, 100.000],
  ["M9", 91.480, 100.000],
  ["M9", 102.280, 150.000],
  ["M9", 91.480, 150.000],
  ["M9", 102.280, 200.000],
  ["M9", 91.480, 200.000],
  ["M9", 156.280, 50.000],
  ["M9", 145.480, 50.000],
  ["M9", 156.280, 100.000],
  ["M9", 145.480, 100.000],
  ["M9", 156.280, 150.000],
  ["M9", 145.480, 150.000],
  ["M9", 156.280, 200.000],
  ["M9", 145.480, 200.000],
  ["M9", 199.480, 50.000],
  ["M9", 199.480, 100.000],
  ["M9", 199.480, 150.000],
  ["M9", 199.480, 200.000],
  ["M9", 253.480, 50.000],
  ["M9", 242.680, 50.000],
  ["M9", 253.480, 100.000],
  ["M9", 242.680, 100.000],
  ["M9", 253.480, 150.000],
  ["M9", 242.680, 150.000],
  ["M9", 253.480, 200.000],
  ["M9", 242.680, 200.000],
  ["M9", 307.480, 50.000],
  ["M9", 296.680, 50.000],
  ["M9", 307.480, 100.000],
  ["M9", 296.680, 100.000],
  ["M9", 307.480, 150.000],
  ["M9", 296.680, 150.000],
  ["M9", 307.480, 200.000],
  ["M9", 296.680, 200.000],
  ["M9", 350.680, 50.000],
  ["M9", 350.680, 100.000],
  ["M9", 350.680, 150.000],
  ["M9", 350.680, 200.000],
  ["M9", 404.680, 50.000],
  ["M9", 393.880, 50.000],
  ["M9", 404.680, 100.000],
  ["M9", 393.880, 100.000],
  ["M9", 404.680, 150.000],
  ["M9", 393.880, 150.000],
  ["M9", 404.680, 200.000],
  ["M9", 393.880, 200.000],
]
