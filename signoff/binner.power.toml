# ============================================================================
# binner.power.toml  Supply feed points of the top (generated)
# ============================================================================

# Written by flow/common/bumps.tcl (make bumps) from the top's floorplan:
# 36 VDD and 32 VSS bumps, 50 um apart on each rail, 16 um pads, fed at
# every M9 strap of the rail along its overlap with each pad. Do not edit by hand.

[power]
sources.VDD = [
  ["M9", 29.080, 17.800],
  ["M9", 29.080, 19.400],
  ["M9", 29.080, 21.000],
  ["M9", 29.080, 22.600],
  ["M9", 29.080, 24.200],
  ["M9", 29.080, 25.800],
  ["M9", 29.080, 27.400],
  ["M9", 29.080, 29.000],
  ["M9", 29.080, 30.600],
  ["M9", 29.080, 32.200],
  ["M9", 18.280, 17.800],
  ["M9", 18.280, 19.400],
  ["M9", 18.280, 21.000],
  ["M9", 18.280, 22.600],
  ["M9", 18.280, 24.200],
  ["M9", 18.280, 25.800],
  ["M9", 18.280, 27.400],
  ["M9", 18.280, 29.000],
  ["M9", 18.280, 30.600],
  ["M9", 18.280, 32.200],
  ["M9", 29.080, 67.800],
  ["M9", 29.080, 69.400],
  ["M9", 29.080, 71.000],
  ["M9", 29.080, 72.600],
  ["M9", 29.080, 74.200],
  ["M9", 29.080, 75.800],
  ["M9", 29.080, 77.400],
  ["M9", 29.080, 79.000],
  ["M9", 29.080, 80.600],
  ["M9", 29.080, 82.200],
  ["M9", 18.280, 67.800],
  ["M9", 18.280, 69.400],
  ["M9", 18.280, 71.000],
  ["M9", 18.280, 72.600],
  ["M9", 18.280, 74.200],
  ["M9", 18.280, 75.800],
  ["M9", 18.280, 77.400],
  ["M9", 18.280, 79.000],
  ["M9", 18.280, 80.600],
  ["M9", 18.280, 82.200],
  ["M9", 29.080, 117.800],
  ["M9", 29.080, 119.400],
  ["M9", 29.080, 121.000],
  ["M9", 29.080, 122.600],
  ["M9", 29.080, 124.200],
  ["M9", 29.080, 125.800],
  ["M9", 29.080, 127.400],
  ["M9", 29.080, 129.000],
  ["M9", 29.080, 130.600],
  ["M9", 29.080, 132.200],
  ["M9", 18.280, 117.800],
  ["M9", 18.280, 119.400],
  ["M9", 18.280, 121.000],
  ["M9", 18.280, 122.600],
  ["M9", 18.280, 124.200],
  ["M9", 18.280, 125.800],
  ["M9", 18.280, 127.400],
  ["M9", 18.280, 129.000],
  ["M9", 18.280, 130.600],
  ["M9", 18.280, 132.200],
  ["M9", 29.080, 167.800],
  ["M9", 29.080, 169.400],
  ["M9", 29.080, 171.000],
  ["M9", 29.080, 172.600],
  ["M9", 29.080, 174.200],
  ["M9", 29.080, 175.800],
  ["M9", 29.080, 177.400],
  ["M9", 29.080, 179.000],
  ["M9", 29.080, 180.600],
  ["M9", 29.080, 182.200],
  ["M9", 18.280, 167.800],
  ["M9", 18.280, 169.400],
  ["M9", 18.280, 171.000],
  ["M9", 18.280, 172.600],
  ["M9", 18.280, 174.200],
  ["M9", 18.280, 175.800],
  ["M9", 18.280, 177.400],
  ["M9", 18.280, 179.000],
  ["M9", 18.280, 180.600],
  ["M9", 18.280, 182.200],
  ["M9", 83.080, 17.800],
  ["M9", 83.080, 19.400],
  ["M9", 83.080, 21.000],
  ["M9", 83.080, 22.600],
  ["M9", 83.080, 24.200],
  ["M9", 83.080, 25.800],
  ["M9", 83.080, 27.400],
  ["M9", 83.080, 29.000],
  ["M9", 83.080, 30.600],
  ["M9", 83.080, 32.200],
  ["M9", 72.280, 17.800],
  ["M9", 72.280, 19.400],
  ["M9", 72.280, 21.000],
  ["M9", 72.280, 22.600],
  ["M9", 72.280, 24.200],
  ["M9", 72.280, 25.800],
  ["M9", 72.280, 27.400],
  ["M9", 72.280, 29.000],
  ["M9", 72.280, 30.600],
  ["M9", 72.280, 32.200],
  ["M9", 83.080, 67.800],
  ["M9", 83.080, 69.400],
  ["M9", 83.080, 71.000],
  ["M9", 83.080, 72.600],
  ["M9", 83.080, 74.200],
  ["M9", 83.080, 75.800],
  ["M9", 83.080, 77.400],
  ["M9", 83.080, 79.000],
  ["M9", 83.080, 80.600],
  ["M9", 83.080, 82.200],
  ["M9", 72.280, 67.800],
  ["M9", 72.280, 69.400],
  ["M9", 72.280, 71.000],
  ["M9", 72.280, 72.600],
  ["M9", 72.280, 74.200],
  ["M9", 72.280, 75.800],
  ["M9", 72.280, 77.400],
  ["M9", 72.280, 79.000],
  ["M9", 72.280, 80.600],
  ["M9", 72.280, 82.200],
  ["M9", 83.080, 117.800],
  ["M9", 83.080, 119.400],
  ["M9", 83.080, 121.000],
  ["M9", 83.080, 122.600],
  ["M9", 83.080, 124.200],
  ["M9", 83.080, 125.800],
  ["M9", 83.080, 127.400],
  ["M9", 83.080, 129.000],
  ["M9", 83.080, 130.600],
  ["M9", 83.080, 132.200],
  ["M9", 72.280, 117.800],
  ["M9", 72.280, 119.400],
  ["M9", 72.280, 121.000],
  ["M9", 72.280, 122.600],
  ["M9", 72.280, 124.200],
  ["M9", 72.280, 125.800],
  ["M9", 72.280, 127.400],
  ["M9", 72.280, 129.000],
  ["M9", 72.280, 130.600],
  ["M9", 72.280, 132.200],
  ["M9", 83.080, 167.800],
  ["M9", 83.080, 169.400],
  ["M9", 83.080, 171.000],
  ["M9", 83.080, 172.600],
  ["M9", 83.080, 174.200],
  ["M9", 83.080, 175.800],
  ["M9", 83.080, 177.400],
  ["M9", 83.080, 179.000],
  ["M9", 83.080, 180.600],
  ["M9", 83.080, 182.200],
  ["M9", 72.280, 167.800],
  ["M9", 72.280, 169.400],
  ["M9", 72.280, 171.000],
  ["M9", 72.280, 172.600],
  ["M9", 72.280, 174.200],
  ["M9", 72.280, 175.800],
  ["M9", 72.280, 177.400],
  ["M9", 72.280, 179.000],
  ["M9", 72.280, 180.600],
  ["M9", 72.280, 182.200],
  ["M9", 126.280, 17.800],
  ["M9", 126.280, 19.400],
  ["M9", 126.280, 21.000],
  ["M9", 126.280, 22.600],
  ["M9", 126.280, 24.200],
  ["M9", 126.280, 25.800],
  ["M9", 126.280, 27.400],
  ["M9", 126.280, 29.000],
  ["M9", 126.280, 30.600],
  ["M9", 126.280, 32.200],
  ["M9", 126.280, 67.800],
  ["M9", 126.280, 69.400],
  ["M9", 126.280, 71.000],
  ["M9", 126.280, 72.600],
  ["M9", 126.280, 74.200],
  ["M9", 126.280, 75.800],
  ["M9", 126.280, 77.400],
  ["M9", 126.280, 79.000],
  ["M9", 126.280, 80.600],
  ["M9", 126.280, 82.200],
  ["M9", 126.280, 117.800],
  ["M9", 126.280, 119.400],
  ["M9", 126.280, 121.000],
  ["M9", 126.280, 122.600],
  ["M9", 126.280, 124.200],
  ["M9", 126.280, 125.800],
  ["M9", 126.280, 127.400],
  ["M9", 126.280, 129.000],
  ["M9", 126.280, 130.600],
  ["M9", 126.280, 132.200],
  ["M9", 126.280, 167.800],
  ["M9", 126.280, 169.400],
  ["M9", 126.280, 171.000],
  ["M9", 126.280, 172.600],
  ["M9", 126.280, 174.200],
  ["M9", 126.280, 175.800],
  ["M9", 126.280, 177.400],
  ["M9", 126.280, 179.000],
  ["M9", 126.280, 180.600],
  ["M9", 126.280, 182.200],
  ["M9", 180.280, 17.800],
  ["M9", 180.280, 19.400],
  ["M9", 180.280, 21.000],
  ["M9", 180.280, 22.600],
  ["M9", 180.280, 24.200],
  ["M9", 180.280, 25.800],
  ["M9", 180.280, 27.400],
  ["M9", 180.280, 29.000],
  ["M9", 180.280, 30.600],
  ["M9", 180.280, 32.200],
  ["M9", 169.480, 17.800],
  ["M9", 169.480, 19.400],
  ["M9", 169.480, 21.000],
  ["M9", 169.480, 22.600],
  ["M9", 169.480, 24.200],
  ["M9", 169.480, 25.800],
  ["M9", 169.480, 27.400],
  ["M9", 169.480, 29.000],
  ["M9", 169.480, 30.600],
  ["M9", 169.480, 32.200],
  ["M9", 180.280, 67.800],
  ["M9", 180.280, 69.400],
  ["M9", 180.280, 71.000],
  ["M9", 180.280, 72.600],
  ["M9", 180.280, 74.200],
  ["M9", 180.280, 75.800],
  ["M9", 180.280, 77.400],
  ["M9", 180.280, 79.000],
  ["M9", 180.280, 80.600],
  ["M9", 180.280, 82.200],
  ["M9", 169.480, 67.800],
  ["M9", 169.480, 69.400],
  ["M9", 169.480, 71.000],
  ["M9", 169.480, 72.600],
  ["M9", 169.480, 74.200],
  ["M9", 169.480, 75.800],
  ["M9", 169.480, 77.400],
  ["M9", 169.480, 79.000],
  ["M9", 169.480, 80.600],
  ["M9", 169.480, 82.200],
  ["M9", 180.280, 117.800],
  ["M9", 180.280, 119.400],
  ["M9", 180.280, 121.000],
  ["M9", 180.280, 122.600],
  ["M9", 180.280, 124.200],
  ["M9", 180.280, 125.800],
  ["M9", 180.280, 127.400],
  ["M9", 180.280, 129.000],
  ["M9", 180.280, 130.600],
  ["M9", 180.280, 132.200],
  ["M9", 169.480, 117.800],
  ["M9", 169.480, 119.400],
  ["M9", 169.480, 121.000],
  ["M9", 169.480, 122.600],
  ["M9", 169.480, 124.200],
  ["M9", 169.480, 125.800],
  ["M9", 169.480, 127.400],
  ["M9", 169.480, 129.000],
  ["M9", 169.480, 130.600],
  ["M9", 169.480, 132.200],
  ["M9", 180.280, 167.800],
  ["M9", 180.280, 169.400],
  ["M9", 180.280, 171.000],
  ["M9", 180.280, 172.600],
  ["M9", 180.280, 174.200],
  ["M9", 180.280, 175.800],
  ["M9", 180.280, 177.400],
  ["M9", 180.280, 179.000],
  ["M9", 180.280, 180.600],
  ["M9", 180.280, 182.200],
  ["M9", 169.480, 167.800],
  ["M9", 169.480, 169.400],
  ["M9", 169.480, 171.000],
  ["M9", 169.480, 172.600],
  ["M9", 169.480, 174.200],
  ["M9", 169.480, 175.800],
  ["M9", 169.480, 177.400],
  ["M9", 169.480, 179.000],
  ["M9", 169.480, 180.600],
  ["M9", 169.480, 182.200],
  ["M9", 223.480, 17.800],
  ["M9", 223.480, 19.400],
  ["M9", 223.480, 21.000],
  ["M9", 223.480, 22.600],
  ["M9", 223.480, 24.200],
  ["M9", 223.480, 25.800],
  ["M9", 223.480, 27.400],
  ["M9", 223.480, 29.000],
  ["M9", 223.480, 30.600],
  ["M9", 223.480, 32.200],
  ["M9", 223.480, 67.800],
  ["M9", 223.480, 69.400],
  ["M9", 223.480, 71.000],
  ["M9", 223.480, 72.600],
  ["M9", 223.480, 74.200],
  ["M9", 223.480, 75.800],
  ["M9", 223.480, 77.400],
  ["M9", 223.480, 79.000],
  ["M9", 223.480, 80.600],
  ["M9", 223.480, 82.200],
  ["M9", 223.480, 117.800],
  ["M9", 223.480, 119.400],
  ["M9", 223.480, 121.000],
  ["M9", 223.480, 122.600],
  ["M9", 223.480, 124.200],
  ["M9", 223.480, 125.800],
  ["M9", 223.480, 127.400],
  ["M9", 223.480, 129.000],
  ["M9", 223.480, 130.600],
  ["M9", 223.480, 132.200],
  ["M9", 223.480, 167.800],
  ["M9", 223.480, 169.400],
  ["M9", 223.480, 171.000],
  ["M9", 223.480, 172.600],
  ["M9", 223.480, 174.200],
  ["M9", 223.480, 175.800],
  ["M9", 223.480, 177.400],
  ["M9", 223.480, 179.000],
  ["M9", 223.480, 180.600],
  ["M9", 223.480, 182.200],
  ["M9", 277.480, 17.800],
  ["M9", 277.480, 19.400],
  ["M9", 277.480, 21.000],
  ["M9", 277.480, 22.600],
  ["M9", 277.480, 24.200],
  ["M9", 277.480, 25.800],
  ["M9", 277.480, 27.400],
  ["M9", 277.480, 29.000],
  ["M9", 277.480, 30.600],
  ["M9", 277.480, 32.200],
  ["M9", 266.680, 17.800],
  ["M9", 266.680, 19.400],
  ["M9", 266.680, 21.000],
  ["M9", 266.680, 22.600],
  ["M9", 266.680, 24.200],
  ["M9", 266.680, 25.800],
  ["M9", 266.680, 27.400],
  ["M9", 266.680, 29.000],
  ["M9", 266.680, 30.600],
  ["M9", 266.680, 32.200],
  ["M9", 277.480, 67.800],
  ["M9", 277.480, 69.400],
  ["M9", 277.480, 71.000],
  ["M9", 277.480, 72.600],
  ["M9", 277.480, 74.200],
  ["M9", 277.480, 75.800],
  ["M9", 277.480, 77.400],
  ["M9", 277.480, 79.000],
  ["M9", 277.480, 80.600],
  ["M9", 277.480, 82.200],
  ["M9", 266.680, 67.800],
  ["M9", 266.680, 69.400],
  ["M9", 266.680, 71.000],
  ["M9", 266.680, 72.600],
  ["M9", 266.680, 74.200],
  ["M9", 266.680, 75.800],
  ["M9", 266.680, 77.400],
  ["M9", 266.680, 79.000],
  ["M9", 266.680, 80.600],
  ["M9", 266.680, 82.200],
  ["M9", 277.480, 117.800],
  ["M9", 277.480, 119.400],
  ["M9", 277.480, 121.000],
  ["M9", 277.480, 122.600],
  ["M9", 277.480, 124.200],
  ["M9", 277.480, 125.800],
  ["M9", 277.480, 127.400],
  ["M9", 277.480, 129.000],
  ["M9", 277.480, 130.600],
  ["M9", 277.480, 132.200],
  ["M9", 266.680, 117.800],
  ["M9", 266.680, 119.400],
  ["M9", 266.680, 121.000],
  ["M9", 266.680, 122.600],
  ["M9", 266.680, 124.200],
  ["M9", 266.680, 125.800],
  ["M9", 266.680, 127.400],
  ["M9", 266.680, 129.000],
  ["M9", 266.680, 130.600],
  ["M9", 266.680, 132.200],
  ["M9", 277.480, 167.800],
  ["M9", 277.480, 169.400],
  ["M9", 277.480, 171.000],
  ["M9", 277.480, 172.600],
  ["M9", 277.480, 174.200],
  ["M9", 277.480, 175.800],
  ["M9", 277.480, 177.400],
  ["M9", 277.480, 179.000],
  ["M9", 277.480, 180.600],
  ["M9", 277.480, 182.200],
  ["M9", 266.680, 167.800],
  ["M9", 266.680, 169.400],
  ["M9", 266.680, 171.000],
  ["M9", 266.680, 172.600],
  ["M9", 266.680, 174.200],
  ["M9", 266.680, 175.800],
  ["M9", 266.680, 177.400],
  ["M9", 266.680, 179.000],
  ["M9", 266.680, 180.600],
  ["M9", 266.680, 182.200],
  ["M9", 331.480, 17.800],
  ["M9", 331.480, 19.400],
  ["M9", 331.480, 21.000],
  ["M9", 331.480, 22.600],
  ["M9", 331.480, 24.200],
  ["M9", 331.480, 25.800],
  ["M9", 331.480, 27.400],
  ["M9", 331.480, 29.000],
  ["M9", 331.480, 30.600],
  ["M9", 331.480, 32.200],
  ["M9", 320.680, 17.800],
  ["M9", 320.680, 19.400],
  ["M9", 320.680, 21.000],
  ["M9", 320.680, 22.600],
  ["M9", 320.680, 24.200],
  ["M9", 320.680, 25.800],
  ["M9", 320.680, 27.400],
  ["M9", 320.680, 29.000],
  ["M9", 320.680, 30.600],
  ["M9", 320.680, 32.200],
  ["M9", 331.480, 67.800],
  ["M9", 331.480, 69.400],
  ["M9", 331.480, 71.000],
  ["M9", 331.480, 72.600],
  ["M9", 331.480, 74.200],
  ["M9", 331.480, 75.800],
  ["M9", 331.480, 77.400],
  ["M9", 331.480, 79.000],
  ["M9", 331.480, 80.600],
  ["M9", 331.480, 82.200],
  ["M9", 320.680, 67.800],
  ["M9", 320.680, 69.400],
  ["M9", 320.680, 71.000],
  ["M9", 320.680, 72.600],
  ["M9", 320.680, 74.200],
  ["M9", 320.680, 75.800],
  ["M9", 320.680, 77.400],
  ["M9", 320.680, 79.000],
  ["M9", 320.680, 80.600],
  ["M9", 320.680, 82.200],
  ["M9", 331.480, 117.800],
  ["M9", 331.480, 119.400],
  ["M9", 331.480, 121.000],
  ["M9", 331.480, 122.600],
  ["M9", 331.480, 124.200],
  ["M9", 331.480, 125.800],
  ["M9", 331.480, 127.400],
  ["M9", 331.480, 129.000],
  ["M9", 331.480, 130.600],
  ["M9", 331.480, 132.200],
  ["M9", 320.680, 117.800],
  ["M9", 320.680, 119.400],
  ["M9", 320.680, 121.000],
  ["M9", 320.680, 122.600],
  ["M9", 320.680, 124.200],
  ["M9", 320.680, 125.800],
  ["M9", 320.680, 127.400],
  ["M9", 320.680, 129.000],
  ["M9", 320.680, 130.600],
  ["M9", 320.680, 132.200],
  ["M9", 331.480, 167.800],
  ["M9", 331.480, 169.400],
  ["M9", 331.480, 171.000],
  ["M9", 331.480, 172.600],
  ["M9", 331.480, 174.200],
  ["M9", 331.480, 175.800],
  ["M9", 331.480, 177.400],
  ["M9", 331.480, 179.000],
  ["M9", 331.480, 180.600],
  ["M9", 331.480, 182.200],
  ["M9", 320.680, 167.800],
  ["M9", 320.680, 169.400],
  ["M9", 320.680, 171.000],
  ["M9", 320.680, 172.600],
  ["M9", 320.680, 174.200],
  ["M9", 320.680, 175.800],
  ["M9", 320.680, 177.400],
  ["M9", 320.680, 179.000],
  ["M9", 320.680, 180.600],
  ["M9", 320.680, 182.200],
  ["M9", 374.680, 17.800],
  ["M9", 374.680, 19.400],
  ["M9", 374.680, 21.000],
  ["M9", 374.680, 22.600],
  ["M9", 374.680, 24.200],
  ["M9", 374.680, 25.800],
  ["M9", 374.680, 27.400],
  ["M9", 374.680, 29.000],
  ["M9", 374.680, 30.600],
  ["M9", 374.680, 32.200],
  ["M9", 374.680, 67.800],
  ["M9", 374.680, 69.400],
  ["M9", 374.680, 71.000],
  ["M9", 374.680, 72.600],
  ["M9", 374.680, 74.200],
  ["M9", 374.680, 75.800],
  ["M9", 374.680, 77.400],
  ["M9", 374.680, 79.000],
  ["M9", 374.680, 80.600],
  ["M9", 374.680, 82.200],
  ["M9", 374.680, 117.800],
  ["M9", 374.680, 119.400],
  ["M9", 374.680, 121.000],
  ["M9", 374.680, 122.600],
  ["M9", 374.680, 124.200],
  ["M9", 374.680, 125.800],
  ["M9", 374.680, 127.400],
  ["M9", 374.680, 129.000],
  ["M9", 374.680, 130.600],
  ["M9", 374.680, 132.200],
  ["M9", 374.680, 167.800],
  ["M9", 374.680, 169.400],
  ["M9", 374.680, 171.000],
  ["M9", 374.680, 172.600],
  ["M9", 374.680, 174.200],
  ["M9", 374.680, 175.800],
  ["M9", 374.680, 177.400],
  ["M9", 374.680, 179.000],
  ["M9", 374.680, 180.600],
  ["M9", 374.680, 182.200],
  ["M9", 428.680, 17.800],
  ["M9", 428.680, 19.400],
  ["M9", 428.680, 21.000],
  ["M9", 428.680, 22.600],
  ["M9", 428.680, 24.200],
  ["M9", 428.680, 25.800],
  ["M9", 428.680, 27.400],
  ["M9", 428.680, 29.000],
  ["M9", 428.680, 30.600],
  ["M9", 428.680, 32.200],
  ["M9", 417.880, 17.800],
  ["M9", 417.880, 19.400],
  ["M9", 417.880, 21.000],
  ["M9", 417.880, 22.600],
  ["M9", 417.880, 24.200],
  ["M9", 417.880, 25.800],
  ["M9", 417.880, 27.400],
  ["M9", 417.880, 29.000],
  ["M9", 417.880, 30.600],
  ["M9", 417.880, 32.200],
  ["M9", 428.680, 67.800],
  ["M9", 428.680, 69.400],
  ["M9", 428.680, 71.000],
  ["M9", 428.680, 72.600],
  ["M9", 428.680, 74.200],
  ["M9", 428.680, 75.800],
  ["M9", 428.680, 77.400],
  ["M9", 428.680, 79.000],
  ["M9", 428.680, 80.600],
  ["M9", 428.680, 82.200],
  ["M9", 417.880, 67.800],
  ["M9", 417.880, 69.400],
  ["M9", 417.880, 71.000],
  ["M9", 417.880, 72.600],
  ["M9", 417.880, 74.200],
  ["M9", 417.880, 75.800],
  ["M9", 417.880, 77.400],
  ["M9", 417.880, 79.000],
  ["M9", 417.880, 80.600],
  ["M9", 417.880, 82.200],
  ["M9", 428.680, 117.800],
  ["M9", 428.680, 119.400],
  ["M9", 428.680, 121.000],
  ["M9", 428.680, 122.600],
  ["M9", 428.680, 124.200],
  ["M9", 428.680, 125.800],
  ["M9", 428.680, 127.400],
  ["M9", 428.680, 129.000],
  ["M9", 428.680, 130.600],
  ["M9", 428.680, 132.200],
  ["M9", 417.880, 117.800],
  ["M9", 417.880, 119.400],
  ["M9", 417.880, 121.000],
  ["M9", 417.880, 122.600],
  ["M9", 417.880, 124.200],
  ["M9", 417.880, 125.800],
  ["M9", 417.880, 127.400],
  ["M9", 417.880, 129.000],
  ["M9", 417.880, 130.600],
  ["M9", 417.880, 132.200],
  ["M9", 428.680, 167.800],
  ["M9", 428.680, 169.400],
  ["M9", 428.680, 171.000],
  ["M9", 428.680, 172.600],
  ["M9", 428.680, 174.200],
  ["M9", 428.680, 175.800],
  ["M9", 428.680, 177.400],
  ["M9", 428.680, 179.000],
  ["M9", 428.680, 180.600],
  ["M9", 428.680, 182.200],
  ["M9", 417.880, 167.800],
  ["M9", 417.880, 169.400],
  ["M9", 417.880, 171.000],
  ["M9", 417.880, 172.600],
  ["M9", 417.880, 174.200],
  ["M9", 417.880, 175.800],
  ["M9", 417.880, 177.400],
  ["M9", 417.880, 179.000],
  ["M9", 417.880, 180.600],
  ["M9", 417.880, 182.200],
]
sources.VSS = [
  ["M9", 48.280, 42.800],
  ["M9", 48.280, 44.400],
  ["M9", 48.280, 46.000],
  ["M9", 48.280, 47.600],
  ["M9", 48.280, 49.200],
  ["M9", 48.280, 50.800],
  ["M9", 48.280, 52.400],
  ["M9", 48.280, 54.000],
  ["M9", 48.280, 55.600],
  ["M9", 48.280, 57.200],
  ["M9", 48.280, 92.800],
  ["M9", 48.280, 94.400],
  ["M9", 48.280, 96.000],
  ["M9", 48.280, 97.600],
  ["M9", 48.280, 99.200],
  ["M9", 48.280, 100.800],
  ["M9", 48.280, 102.400],
  ["M9", 48.280, 104.000],
  ["M9", 48.280, 105.600],
  ["M9", 48.280, 107.200],
  ["M9", 48.280, 142.800],
  ["M9", 48.280, 144.400],
  ["M9", 48.280, 146.000],
  ["M9", 48.280, 147.600],
  ["M9", 48.280, 149.200],
  ["M9", 48.280, 150.800],
  ["M9", 48.280, 152.400],
  ["M9", 48.280, 154.000],
  ["M9", 48.280, 155.600],
  ["M9", 48.280, 157.200],
  ["M9", 48.280, 192.800],
  ["M9", 48.280, 194.400],
  ["M9", 48.280, 196.000],
  ["M9", 48.280, 197.600],
  ["M9", 48.280, 199.200],
  ["M9", 48.280, 200.800],
  ["M9", 48.280, 202.400],
  ["M9", 48.280, 204.000],
  ["M9", 48.280, 205.600],
  ["M9", 48.280, 207.200],
  ["M9", 102.280, 42.800],
  ["M9", 102.280, 44.400],
  ["M9", 102.280, 46.000],
  ["M9", 102.280, 47.600],
  ["M9", 102.280, 49.200],
  ["M9", 102.280, 50.800],
  ["M9", 102.280, 52.400],
  ["M9", 102.280, 54.000],
  ["M9", 102.280, 55.600],
  ["M9", 102.280, 57.200],
  ["M9", 91.480, 42.800],
  ["M9", 91.480, 44.400],
  ["M9", 91.480, 46.000],
  ["M9", 91.480, 47.600],
  ["M9", 91.480, 49.200],
  ["M9", 91.480, 50.800],
  ["M9", 91.480, 52.400],
  ["M9", 91.480, 54.000],
  ["M9", 91.480, 55.600],
  ["M9", 91.480, 57.200],
  ["M9", 102.280, 92.800],
  ["M9", 102.280, 94.400],
  ["M9", 102.280, 96.000],
  ["M9", 102.280, 97.600],
  ["M9", 102.280, 99.200],
  ["M9", 102.280, 100.800],
  ["M9", 102.280, 102.400],
  ["M9", 102.280, 104.000],
  ["M9", 102.280, 105.600],
  ["M9", 102.280, 107.200],
  ["M9", 91.480, 92.800],
  ["M9", 91.480, 94.400],
  ["M9", 91.480, 96.000],
  ["M9", 91.480, 97.600],
  ["M9", 91.480, 99.200],
  ["M9", 91.480, 100.800],
  ["M9", 91.480, 102.400],
  ["M9", 91.480, 104.000],
  ["M9", 91.480, 105.600],
  ["M9", 91.480, 107.200],
  ["M9", 102.280, 142.800],
  ["M9", 102.280, 144.400],
  ["M9", 102.280, 146.000],
  ["M9", 102.280, 147.600],
  ["M9", 102.280, 149.200],
  ["M9", 102.280, 150.800],
  ["M9", 102.280, 152.400],
  ["M9", 102.280, 154.000],
  ["M9", 102.280, 155.600],
  ["M9", 102.280, 157.200],
  ["M9", 91.480, 142.800],
  ["M9", 91.480, 144.400],
  ["M9", 91.480, 146.000],
  ["M9", 91.480, 147.600],
  ["M9", 91.480, 149.200],
  ["M9", 91.480, 150.800],
  ["M9", 91.480, 152.400],
  ["M9", 91.480, 154.000],
  ["M9", 91.480, 155.600],
  ["M9", 91.480, 157.200],
  ["M9", 102.280, 192.800],
  ["M9", 102.280, 194.400],
  ["M9", 102.280, 196.000],
  ["M9", 102.280, 197.600],
  ["M9", 102.280, 199.200],
  ["M9", 102.280, 200.800],
  ["M9", 102.280, 202.400],
  ["M9", 102.280, 204.000],
  ["M9", 102.280, 205.600],
  ["M9", 102.280, 207.200],
  ["M9", 91.480, 192.800],
  ["M9", 91.480, 194.400],
  ["M9", 91.480, 196.000],
  ["M9", 91.480, 197.600],
  ["M9", 91.480, 199.200],
  ["M9", 91.480, 200.800],
  ["M9", 91.480, 202.400],
  ["M9", 91.480, 204.000],
  ["M9", 91.480, 205.600],
  ["M9", 91.480, 207.200],
  ["M9", 156.280, 42.800],
  ["M9", 156.280, 44.400],
  ["M9", 156.280, 46.000],
  ["M9", 156.280, 47.600],
  ["M9", 156.280, 49.200],
  ["M9", 156.280, 50.800],
  ["M9", 156.280, 52.400],
  ["M9", 156.280, 54.000],
  ["M9", 156.280, 55.600],
  ["M9", 156.280, 57.200],
  ["M9", 145.480, 42.800],
  ["M9", 145.480, 44.400],
  ["M9", 145.480, 46.000],
  ["M9", 145.480, 47.600],
  ["M9", 145.480, 49.200],
  ["M9", 145.480, 50.800],
  ["M9", 145.480, 52.400],
  ["M9", 145.480, 54.000],
  ["M9", 145.480, 55.600],
  ["M9", 145.480, 57.200],
  ["M9", 156.280, 92.800],
  ["M9", 156.280, 94.400],
  ["M9", 156.280, 96.000],
  ["M9", 156.280, 97.600],
  ["M9", 156.280, 99.200],
  ["M9", 156.280, 100.800],
  ["M9", 156.280, 102.400],
  ["M9", 156.280, 104.000],
  ["M9", 156.280, 105.600],
  ["M9", 156.280, 107.200],
  ["M9", 145.480, 92.800],
  ["M9", 145.480, 94.400],
  ["M9", 145.480, 96.000],
  ["M9", 145.480, 97.600],
  ["M9", 145.480, 99.200],
  ["M9", 145.480, 100.800],
  ["M9", 145.480, 102.400],
  ["M9", 145.480, 104.000],
  ["M9", 145.480, 105.600],
  ["M9", 145.480, 107.200],
  ["M9", 156.280, 142.800],
  ["M9", 156.280, 144.400],
  ["M9", 156.280, 146.000],
  ["M9", 156.280, 147.600],
  ["M9", 156.280, 149.200],
  ["M9", 156.280, 150.800],
  ["M9", 156.280, 152.400],
  ["M9", 156.280, 154.000],
  ["M9", 156.280, 155.600],
  ["M9", 156.280, 157.200],
  ["M9", 145.480, 142.800],
  ["M9", 145.480, 144.400],
  ["M9", 145.480, 146.000],
  ["M9", 145.480, 147.600],
  ["M9", 145.480, 149.200],
  ["M9", 145.480, 150.800],
  ["M9", 145.480, 152.400],
  ["M9", 145.480, 154.000],
  ["M9", 145.480, 155.600],
  ["M9", 145.480, 157.200],
  ["M9", 156.280, 192.800],
  ["M9", 156.280, 194.400],
  ["M9", 156.280, 196.000],
  ["M9", 156.280, 197.600],
  ["M9", 156.280, 199.200],
  ["M9", 156.280, 200.800],
  ["M9", 156.280, 202.400],
  ["M9", 156.280, 204.000],
  ["M9", 156.280, 205.600],
  ["M9", 156.280, 207.200],
  ["M9", 145.480, 192.800],
  ["M9", 145.480, 194.400],
  ["M9", 145.480, 196.000],
  ["M9", 145.480, 197.600],
  ["M9", 145.480, 199.200],
  ["M9", 145.480, 200.800],
  ["M9", 145.480, 202.400],
  ["M9", 145.480, 204.000],
  ["M9", 145.480, 205.600],
  ["M9", 145.480, 207.200],
  ["M9", 199.480, 42.800],
  ["M9", 199.480, 44.400],
  ["M9", 199.480, 46.000],
  ["M9", 199.480, 47.600],
  ["M9", 199.480, 49.200],
  ["M9", 199.480, 50.800],
  ["M9", 199.480, 52.400],
  ["M9", 199.480, 54.000],
  ["M9", 199.480, 55.600],
  ["M9", 199.480, 57.200],
  ["M9", 199.480, 92.800],
  ["M9", 199.480, 94.400],
  ["M9", 199.480, 96.000],
  ["M9", 199.480, 97.600],
  ["M9", 199.480, 99.200],
  ["M9", 199.480, 100.800],
  ["M9", 199.480, 102.400],
  ["M9", 199.480, 104.000],
  ["M9", 199.480, 105.600],
  ["M9", 199.480, 107.200],
  ["M9", 199.480, 142.800],
  ["M9", 199.480, 144.400],
  ["M9", 199.480, 146.000],
  ["M9", 199.480, 147.600],
  ["M9", 199.480, 149.200],
  ["M9", 199.480, 150.800],
  ["M9", 199.480, 152.400],
  ["M9", 199.480, 154.000],
  ["M9", 199.480, 155.600],
  ["M9", 199.480, 157.200],
  ["M9", 199.480, 192.800],
  ["M9", 199.480, 194.400],
  ["M9", 199.480, 196.000],
  ["M9", 199.480, 197.600],
  ["M9", 199.480, 199.200],
  ["M9", 199.480, 200.800],
  ["M9", 199.480, 202.400],
  ["M9", 199.480, 204.000],
  ["M9", 199.480, 205.600],
  ["M9", 199.480, 207.200],
  ["M9", 253.480, 42.800],
  ["M9", 253.480, 44.400],
  ["M9", 253.480, 46.000],
  ["M9", 253.480, 47.600],
  ["M9", 253.480, 49.200],
  ["M9", 253.480, 50.800],
  ["M9", 253.480, 52.400],
  ["M9", 253.480, 54.000],
  ["M9", 253.480, 55.600],
  ["M9", 253.480, 57.200],
  ["M9", 242.680, 42.800],
  ["M9", 242.680, 44.400],
  ["M9", 242.680, 46.000],
  ["M9", 242.680, 47.600],
  ["M9", 242.680, 49.200],
  ["M9", 242.680, 50.800],
  ["M9", 242.680, 52.400],
  ["M9", 242.680, 54.000],
  ["M9", 242.680, 55.600],
  ["M9", 242.680, 57.200],
  ["M9", 253.480, 92.800],
  ["M9", 253.480, 94.400],
  ["M9", 253.480, 96.000],
  ["M9", 253.480, 97.600],
  ["M9", 253.480, 99.200],
  ["M9", 253.480, 100.800],
  ["M9", 253.480, 102.400],
  ["M9", 253.480, 104.000],
  ["M9", 253.480, 105.600],
  ["M9", 253.480, 107.200],
  ["M9", 242.680, 92.800],
  ["M9", 242.680, 94.400],
  ["M9", 242.680, 96.000],
  ["M9", 242.680, 97.600],
  ["M9", 242.680, 99.200],
  ["M9", 242.680, 100.800],
  ["M9", 242.680, 102.400],
  ["M9", 242.680, 104.000],
  ["M9", 242.680, 105.600],
  ["M9", 242.680, 107.200],
  ["M9", 253.480, 142.800],
  ["M9", 253.480, 144.400],
  ["M9", 253.480, 146.000],
  ["M9", 253.480, 147.600],
  ["M9", 253.480, 149.200],
  ["M9", 253.480, 150.800],
  ["M9", 253.480, 152.400],
  ["M9", 253.480, 154.000],
  ["M9", 253.480, 155.600],
  ["M9", 253.480, 157.200],
  ["M9", 242.680, 142.800],
  ["M9", 242.680, 144.400],
  ["M9", 242.680, 146.000],
  ["M9", 242.680, 147.600],
  ["M9", 242.680, 149.200],
  ["M9", 242.680, 150.800],
  ["M9", 242.680, 152.400],
  ["M9", 242.680, 154.000],
  ["M9", 242.680, 155.600],
  ["M9", 242.680, 157.200],
  ["M9", 253.480, 192.800],
  ["M9", 253.480, 194.400],
  ["M9", 253.480, 196.000],
  ["M9", 253.480, 197.600],
  ["M9", 253.480, 199.200],
  ["M9", 253.480, 200.800],
  ["M9", 253.480, 202.400],
  ["M9", 253.480, 204.000],
  ["M9", 253.480, 205.600],
  ["M9", 253.480, 207.200],
  ["M9", 242.680, 192.800],
  ["M9", 242.680, 194.400],
  ["M9", 242.680, 196.000],
  ["M9", 242.680, 197.600],
  ["M9", 242.680, 199.200],
  ["M9", 242.680, 200.800],
  ["M9", 242.680, 202.400],
  ["M9", 242.680, 204.000],
  ["M9", 242.680, 205.600],
  ["M9", 242.680, 207.200],
  ["M9", 307.480, 42.800],
  ["M9", 307.480, 44.400],
  ["M9", 307.480, 46.000],
  ["M9", 307.480, 47.600],
  ["M9", 307.480, 49.200],
  ["M9", 307.480, 50.800],
  ["M9", 307.480, 52.400],
  ["M9", 307.480, 54.000],
  ["M9", 307.480, 55.600],
  ["M9", 307.480, 57.200],
  ["M9", 296.680, 42.800],
  ["M9", 296.680, 44.400],
  ["M9", 296.680, 46.000],
  ["M9", 296.680, 47.600],
  ["M9", 296.680, 49.200],
  ["M9", 296.680, 50.800],
  ["M9", 296.680, 52.400],
  ["M9", 296.680, 54.000],
  ["M9", 296.680, 55.600],
  ["M9", 296.680, 57.200],
  ["M9", 307.480, 92.800],
  ["M9", 307.480, 94.400],
  ["M9", 307.480, 96.000],
  ["M9", 307.480, 97.600],
  ["M9", 307.480, 99.200],
  ["M9", 307.480, 100.800],
  ["M9", 307.480, 102.400],
  ["M9", 307.480, 104.000],
  ["M9", 307.480, 105.600],
  ["M9", 307.480, 107.200],
  ["M9", 296.680, 92.800],
  ["M9", 296.680, 94.400],
  ["M9", 296.680, 96.000],
  ["M9", 296.680, 97.600],
  ["M9", 296.680, 99.200],
  ["M9", 296.680, 100.800],
  ["M9", 296.680, 102.400],
  ["M9", 296.680, 104.000],
  ["M9", 296.680, 105.600],
  ["M9", 296.680, 107.200],
  ["M9", 307.480, 142.800],
  ["M9", 307.480, 144.400],
  ["M9", 307.480, 146.000],
  ["M9", 307.480, 147.600],
  ["M9", 307.480, 149.200],
  ["M9", 307.480, 150.800],
  ["M9", 307.480, 152.400],
  ["M9", 307.480, 154.000],
  ["M9", 307.480, 155.600],
  ["M9", 307.480, 157.200],
  ["M9", 296.680, 142.800],
  ["M9", 296.680, 144.400],
  ["M9", 296.680, 146.000],
  ["M9", 296.680, 147.600],
  ["M9", 296.680, 149.200],
  ["M9", 296.680, 150.800],
  ["M9", 296.680, 152.400],
  ["M9", 296.680, 154.000],
  ["M9", 296.680, 155.600],
  ["M9", 296.680, 157.200],
  ["M9", 307.480, 192.800],
  ["M9", 307.480, 194.400],
  ["M9", 307.480, 196.000],
  ["M9", 307.480, 197.600],
  ["M9", 307.480, 199.200],
  ["M9", 307.480, 200.800],
  ["M9", 307.480, 202.400],
  ["M9", 307.480, 204.000],
  ["M9", 307.480, 205.600],
  ["M9", 307.480, 207.200],
  ["M9", 296.680, 192.800],
  ["M9", 296.680, 194.400],
  ["M9", 296.680, 196.000],
  ["M9", 296.680, 197.600],
  ["M9", 296.680, 199.200],
  ["M9", 296.680, 200.800],
  ["M9", 296.680, 202.400],
  ["M9", 296.680, 204.000],
  ["M9", 296.680, 205.600],
  ["M9", 296.680, 207.200],
  ["M9", 350.680, 42.800],
  ["M9", 350.680, 44.400],
  ["M9", 350.680, 46.000],
  ["M9", 350.680, 47.600],
  ["M9", 350.680, 49.200],
  ["M9", 350.680, 50.800],
  ["M9", 350.680, 52.400],
  ["M9", 350.680, 54.000],
  ["M9", 350.680, 55.600],
  ["M9", 350.680, 57.200],
  ["M9", 350.680, 92.800],
  ["M9", 350.680, 94.400],
  ["M9", 350.680, 96.000],
  ["M9", 350.680, 97.600],
  ["M9", 350.680, 99.200],
  ["M9", 350.680, 100.800],
  ["M9", 350.680, 102.400],
  ["M9", 350.680, 104.000],
  ["M9", 350.680, 105.600],
  ["M9", 350.680, 107.200],
  ["M9", 350.680, 142.800],
  ["M9", 350.680, 144.400],
  ["M9", 350.680, 146.000],
  ["M9", 350.680, 147.600],
  ["M9", 350.680, 149.200],
  ["M9", 350.680, 150.800],
  ["M9", 350.680, 152.400],
  ["M9", 350.680, 154.000],
  ["M9", 350.680, 155.600],
  ["M9", 350.680, 157.200],
  ["M9", 350.680, 192.800],
  ["M9", 350.680, 194.400],
  ["M9", 350.680, 196.000],
  ["M9", 350.680, 197.600],
  ["M9", 350.680, 199.200],
  ["M9", 350.680, 200.800],
  ["M9", 350.680, 202.400],
  ["M9", 350.680, 204.000],
  ["M9", 350.680, 205.600],
  ["M9", 350.680, 207.200],
  ["M9", 404.680, 42.800],
  ["M9", 404.680, 44.400],
  ["M9", 404.680, 46.000],
  ["M9", 404.680, 47.600],
  ["M9", 404.680, 49.200],
  ["M9", 404.680, 50.800],
  ["M9", 404.680, 52.400],
  ["M9", 404.680, 54.000],
  ["M9", 404.680, 55.600],
  ["M9", 404.680, 57.200],
  ["M9", 393.880, 42.800],
  ["M9", 393.880, 44.400],
  ["M9", 393.880, 46.000],
  ["M9", 393.880, 47.600],
  ["M9", 393.880, 49.200],
  ["M9", 393.880, 50.800],
  ["M9", 393.880, 52.400],
  ["M9", 393.880, 54.000],
  ["M9", 393.880, 55.600],
  ["M9", 393.880, 57.200],
  ["M9", 404.680, 92.800],
  ["M9", 404.680, 94.400],
  ["M9", 404.680, 96.000],
  ["M9", 404.680, 97.600],
  ["M9", 404.680, 99.200],
  ["M9", 404.680, 100.800],
  ["M9", 404.680, 102.400],
  ["M9", 404.680, 104.000],
  ["M9", 404.680, 105.600],
  ["M9", 404.680, 107.200],
  ["M9", 393.880, 92.800],
  ["M9", 393.880, 94.400],
  ["M9", 393.880, 96.000],
  ["M9", 393.880, 97.600],
  ["M9", 393.880, 99.200],
  ["M9", 393.880, 100.800],
  ["M9", 393.880, 102.400],
  ["M9", 393.880, 104.000],
  ["M9", 393.880, 105.600],
  ["M9", 393.880, 107.200],
  ["M9", 404.680, 142.800],
  ["M9", 404.680, 144.400],
  ["M9", 404.680, 146.000],
  ["M9", 404.680, 147.600],
  ["M9", 404.680, 149.200],
  ["M9", 404.680, 150.800],
  ["M9", 404.680, 152.400],
  ["M9", 404.680, 154.000],
  ["M9", 404.680, 155.600],
  ["M9", 404.680, 157.200],
  ["M9", 393.880, 142.800],
  ["M9", 393.880, 144.400],
  ["M9", 393.880, 146.000],
  ["M9", 393.880, 147.600],
  ["M9", 393.880, 149.200],
  ["M9", 393.880, 150.800],
  ["M9", 393.880, 152.400],
  ["M9", 393.880, 154.000],
  ["M9", 393.880, 155.600],
  ["M9", 393.880, 157.200],
  ["M9", 404.680, 192.800],
  ["M9", 404.680, 194.400],
  ["M9", 404.680, 196.000],
  ["M9", 404.680, 197.600],
  ["M9", 404.680, 199.200],
  ["M9", 404.680, 200.800],
  ["M9", 404.680, 202.400],
  ["M9", 404.680, 204.000],
  ["M9", 404.680, 205.600],
  ["M9", 404.680, 207.200],
  ["M9", 393.880, 192.800],
  ["M9", 393.880, 194.400],
  ["M9", 393.880, 196.000],
  ["M9", 393.880, 197.600],
  ["M9", 393.880, 199.200],
  ["M9", 393.880, 200.800],
  ["M9", 393.880, 202.400],
  ["M9", 393.880, 204.000],
  ["M9", 393.880, 205.600],
  ["M9", 393.880, 207.200],
]
