# mdet settings of both revisions

design = "design.json"

# SRAM macros: the kit's views, with our own models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.v"]

# Scan chains stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan, stitched by location after global placement and stitched again along the clock trees"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each pin is sampled by two flip-flops of its own clock without an asynchronous clear, so the reset asserts and releases at the second rising edge after the pin changes"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the pins replace the synchronizers, and the tester holds them for whole shift cycles"

# Test pins
[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "held by case analysis in each mode and static while it runs"

# Configuration and counter handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config_crossing.request", "u_ring.u_config_crossing.acknowledge", "u_ring.u_counter_crossing.request", "u_ring.u_counter_crossing.acknowledge"]
reason = "toggle request and acknowledge of the two handshakes, each through a two-flop synchronizer. The settle count clears the core's synchronizer of the configuration request for 63 core cycles after a core reset, as the reset does"
gated_by = ["u_ring.u_config_crossing.settle_count*"]

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_crossing.request_data", "u_ring.u_counter_crossing.request_data"]
reason = "held words that change only together with a toggle of their request, once the other side has acknowledged the previous toggle, and never at a reset. The other side takes them only on the toggle's edge out of its two-flop synchronizer"

# Supply: flip-chip bumps every 50 um per rail, fed on the M9 straps under each 16 um pad
# The points below are written by flow/power_sources.tcl (make power-sources) for the frozen outline
[power]
mode = "func"
sources.VDD = [
    ["M9", 24.680, 19.000],
    ["M9", 24.680, 25.000],
    ["M9", 24.680, 31.000],
    ["M9", 76.520, 19.000],
    ["M9", 76.520, 25.000],
    ["M9", 76.520, 31.000],
    ["M9", 67.880, 19.000],
    ["M9", 67.880, 25.000],
    ["M9", 67.880, 31.000],
    ["M9", 128.360, 19.000],
    ["M9", 128.360, 25.000],
    ["M9", 128.360, 31.000],
    ["M9", 119.720, 19.000],
    ["M9", 119.720, 25.000],
    ["M9", 119.720, 31.000],
    ["M9", 180.200, 19.000],
    ["M9", 180.200, 25.000],
    ["M9", 180.200, 31.000],
    ["M9", 171.560, 19.000],
    ["M9", 171.560, 25.000],
    ["M9", 171.560, 31.000],
    ["M9", 232.040, 19.000],
    ["M9", 232.040, 25.000],
    ["M9", 232.040, 31.000],
    ["M9", 223.400, 19.000],
    ["M9", 223.400, 25.000],
    ["M9", 223.400, 31.000],
    ["M9", 275.240, 19.000],
    ["M9", 275.240, 25.000],
    ["M9", 275.240, 31.000],
    ["M9", 327.080, 19.000],
    ["M9", 327.080, 25.000],
    ["M9", 327.080, 31.000],
    ["M9", 318.440, 19.000],
    ["M9", 318.440, 25.000],
    ["M9", 318.440, 31.000],
    ["M9", 378.920, 19.000],
    ["M9", 378.920, 25.000],
    ["M9", 378.920, 31.000],
    ["M9", 370.280, 19.000],
    ["M9", 370.280, 25.000],
    ["M9", 370.280, 31.000],
    ["M9", 24.680, 69.000],
    ["M9", 24.680, 75.000],
    ["M9", 24.680, 81.000],
    ["M9", 76.520, 69.000],
    ["M9", 76.520, 75.000],
    ["M9", 76.520, 81.000],
    ["M9", 67.880, 69.000],
    ["M9", 67.880, 75.000],
    ["M9", 67.880, 81.000],
    ["M9", 128.360, 69.000],
    ["M9", 128.360, 75.000],
    ["M9", 128.360, 81.000],
    ["M9", 119.720, 69.000],
    ["M9", 119.720, 75.000],
    ["M9", 119.720, 81.000],
    ["M9", 180.200, 69.000],
    ["M9", 180.200, 75.000],
    ["M9", 180.200, 81.000],
    ["M9", 171.560, 69.000],
    ["M9", 171.560, 75.000],
    ["M9", 171.560, 81.000],
    ["M9", 232.040, 69.000],
    ["M9", 232.040, 75.000],
    ["M9", 232.040, 81.000],
    ["M9", 223.400, 69.000],
    ["M9", 223.400, 75.000],
    ["M9", 223.400, 81.000],
    ["M9", 275.240, 69.000],
    ["M9", 275.240, 75.000],
    ["M9", 275.240, 81.000],
    ["M9", 327.080, 69.000],
    ["M9", 327.080, 75.000],
    ["M9", 327.080, 81.000],
    ["M9", 318.440, 69.000],
    ["M9", 318.440, 75.000],
    ["M9", 318.440, 81.000],
    ["M9", 378.920, 69.000],
    ["M9", 378.920, 75.000],
    ["M9", 378.920, 81.000],
    ["M9", 370.280, 69.000],
    ["M9", 370.280, 75.000],
    ["M9", 370.280, 81.000],
    ["M9", 24.680, 119.000],
    ["M9", 24.680, 125.000],
    ["M9", 24.680, 131.000],
    ["M9", 76.520, 119.000],
    ["M9", 76.520, 125.000],
    ["M9", 76.520, 131.000],
    ["M9", 67.880, 119.000],
    ["M9", 67.880, 125.000],
    ["M9", 67.880, 131.000],
    ["M9", 128.360, 119.000],
    ["M9", 128.360, 125.000],
    ["M9", 128.360, 131.000],
    ["M9", 119.720, 119.000],
    ["M9", 119.720, 125.000],
    ["M9", 119.720, 131.000],
    ["M9", 180.200, 119.000],
    ["M9", 180.200, 125.000],
    ["M9", 180.200, 131.000],
    ["M9", 171.560, 119.000],
    ["M9", 171.560, 125.000],
    ["M9", 171.560, 131.000],
    ["M9", 232.040, 119.000],
    ["M9", 232.040, 125.000],
    ["M9", 232.040, 131.000],
    ["M9", 223.400, 119.000],
    ["M9", 223.400, 125.000],
    ["M9", 223.400, 131.000],
    ["M9", 275.240, 119.000],
    ["M9", 275.240, 125.000],
    ["M9", 275.240, 131.000],
    ["M9", 327.080, 119.000],
    ["M9", 327.080, 125.000],
    ["M9", 327.080, 131.000],
    ["M9", 318.440, 119.000],
    ["M9", 318.440, 125.000],
    ["M9", 318.440, 131.000],
    ["M9", 378.920, 119.000],
    ["M9", 378.920, 125.000],
    ["M9", 378.920, 131.000],
    ["M9", 370.280, 119.000],
    ["M9", 370.280, 125.000],
    ["M9", 370.280, 131.000],
    ["M9", 24.680, 169.000],
    ["M9", 24.680, 175.000],
    ["M9", 24.680, 181.000],
    ["M9", 76.520, 169.000],
    ["M9", 76.520, 175.000],
    ["M9", 76.520, 181.000],
    ["M9", 67.880, 169.000],
    ["M9", 67.880, 175.000],
    ["M9", 67.880, 181.000],
    ["M9", 128.360, 169.000],
    ["M9", 128.360, 175.000],
    ["M9", 128.360, 181.000],
    ["M9", 119.720, 169.000],
    ["M9", 119.720, 175.000],
    ["M9", 119.720, 181.000],
    ["M9", 180.200, 169.000],
    ["M9", 180.200, 175.000],
    ["M9", 180.200, 181.000],
    ["M9", 171.560, 169.000],
    ["M9", 171.560, 175.000],
    ["M9", 171.560, 181.000],
    ["M9", 232.040, 169.000],
    ["M9", 232.040, 175.000],
    ["M9", 232.040, 181.000],
    ["M9", 223.400, 169.000],
    ["M9", 223.400, 175.000],
    ["M9", 223.400, 181.000],
    ["M9", 275.240, 169.000],
    ["M9", 275.240, 175.000],
    ["M9", 275.240, 181.000],
    ["M9", 327.080, 169.000],
    ["M9", 327.080, 175.000],
    ["M9", 327.080, 181.000],
    ["M9", 318.440, 169.000],
    ["M9", 318.440, 175.000],
    ["M9", 318.440, 181.000],
    ["M9", 378.920, 169.000],
    ["M9", 378.920, 175.000],
    ["M9", 378.920, 181.000],
    ["M9", 370.280, 169.000],
    ["M9", 370.280, 175.000],
    ["M9", 370.280, 181.000],
]
sources.VSS = [
    ["M9", 54.920, 44.000],
    ["M9", 54.920, 50.000],
    ["M9", 54.920, 56.000],
    ["M9", 46.280, 44.000],
    ["M9", 46.280, 50.000],
    ["M9", 46.280, 56.000],
    ["M9", 106.760, 44.000],
    ["M9", 106.760, 50.000],
    ["M9", 106.760, 56.000],
    ["M9", 98.120, 44.000],
    ["M9", 98.120, 50.000],
    ["M9", 98.120, 56.000],
    ["M9", 149.960, 44.000],
    ["M9", 149.960, 50.000],
    ["M9", 149.960, 56.000],
    ["M9", 201.800, 44.000],
    ["M9", 201.800, 50.000],
    ["M9", 201.800, 56.000],
    ["M9", 193.160, 44.000],
    ["M9", 193.160, 50.000],
    ["M9", 193.160, 56.000],
    ["M9", 253.640, 44.000],
    ["M9", 253.640, 50.000],
    ["M9", 253.640, 56.000],
    ["M9", 245.000, 44.000],
    ["M9", 245.000, 50.000],
    ["M9", 245.000, 56.000],
    ["M9", 305.480, 44.000],
    ["M9", 305.480, 50.000],
    ["M9", 305.480, 56.000],
    ["M9", 296.840, 44.000],
    ["M9", 296.840, 50.000],
    ["M9", 296.840, 56.000],
    ["M9", 357.320, 44.000],
    ["M9", 357.320, 50.000],
    ["M9", 357.320, 56.000],
    ["M9", 348.680, 44.000],
    ["M9", 348.680, 50.000],
    ["M9", 348.680, 56.000],
    ["M9", 400.520, 44.000],
    ["M9", 400.520, 50.000],
    ["M9", 400.520, 56.000],
    ["M9", 54.920, 94.000],
    ["M9", 54.920, 100.000],
    ["M9", 54.920, 106.000],
    ["M9", 46.280, 94.000],
    ["M9", 46.280, 100.000],
    ["M9", 46.280, 106.000],
    ["M9", 106.760, 94.000],
    ["M9", 106.760, 100.000],
    ["M9", 106.760, 106.000],
    ["M9", 98.120, 94.000],
    ["M9", 98.120, 100.000],
    ["M9", 98.120, 106.000],
    ["M9", 149.960, 94.000],
    ["M9", 149.960, 100.000],
    ["M9", 149.960, 106.000],
    ["M9", 201.800, 94.000],
    ["M9", 201.800, 100.000],
    ["M9", 201.800, 106.000],
    ["M9", 193.160, 94.000],
    ["M9", 193.160, 100.000],
    ["M9", 193.160, 106.000],
    ["M9", 253.640, 94.000],
    ["M9", 253.640, 100.000],
    ["M9", 253.640, 106.000],
    ["M9", 245.000, 94.000],
    ["M9", 245.000, 100.000],
    ["M9", 245.000, 106.000],
    ["M9", 305.480, 94.000],
    ["M9", 305.480, 100.000],
    ["M9", 305.480, 106.000],
    ["M9", 296.840, 94.000],
    ["M9", 296.840, 100.000],
    ["M9", 296.840, 106.000],
    ["M9", 357.320, 94.000],
    ["M9", 357.320, 100.000],
    ["M9", 357.320, 106.000],
    ["M9", 348.680, 94.000],
    ["M9", 348.680, 100.000],
    ["M9", 348.680, 106.000],
    ["M9", 400.520, 94.000],
    ["M9", 400.520, 100.000],
    ["M9", 400.520, 106.000],
    ["M9", 54.920, 144.000],
    ["M9", 54.920, 150.000],
    ["M9", 54.920, 156.000],
    ["M9", 46.280, 144.000],
    ["M9", 46.280, 150.000],
    ["M9", 46.280, 156.000],
    ["M9", 106.760, 144.000],
    ["M9", 106.760, 150.000],
    ["M9", 106.760, 156.000],
    ["M9", 98.120, 144.000],
    ["M9", 98.120, 150.000],
    ["M9", 98.120, 156.000],
    ["M9", 149.960, 144.000],
    ["M9", 149.960, 150.000],
    ["M9", 149.960, 156.000],
    ["M9", 201.800, 144.000],
    ["M9", 201.800, 150.000],
    ["M9", 201.800, 156.000],
    ["M9", 193.160, 144.000],
    ["M9", 193.160, 150.000],
    ["M9", 193.160, 156.000],
    ["M9", 253.640, 144.000],
    ["M9", 253.640, 150.000],
    ["M9", 253.640, 156.000],
    ["M9", 245.000, 144.000],
    ["M9", 245.000, 150.000],
    ["M9", 245.000, 156.000],
    ["M9", 305.480, 144.000],
    ["M9", 305.480, 150.000],
    ["M9", 305.480, 156.000],
    ["M9", 296.840, 144.000],
    ["M9", 296.840, 150.000],
    ["M9", 296.840, 156.000],
    ["M9", 357.320, 144.000],
    ["M9", 357.320, 150.000],
    ["M9", 357.320, 156.000],
    ["M9", 348.680, 144.000],
    ["M9", 348.680, 150.000],
    ["M9", 348.680, 156.000],
    ["M9", 400.520, 144.000],
    ["M9", 400.520, 150.000],
    ["M9", 400.520, 156.000],
]
