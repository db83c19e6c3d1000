include = "signoff/bme.limits.toml"
design = "design.json"

# The flow's build folder under build/ and the variant signed, the timing ECO's;
# -D work=NAME or -D variant=base judges another build or the database before the ECO
[vars]
work = "flow"
variant = "eco"

[files]
synth = "build/$work/results/asap7/bme/base/1_2_yosys.v"
odb = "build/$work/results/asap7/bme/$variant/6_final.odb"
gds = "build/$work/results/asap7/bme/$variant/6_final.gds"

# Bumps of the chip: 16 um pads on a 50 um grid for each rail
[power]
# Written by scripts/power_sources.py from the floorplan database
sources.VDD = [["M9", 30.960, 17.000], ["M9", 30.960, 21.000], ["M9", 30.960, 25.000], ["M9", 30.960, 29.000], ["M9", 30.960, 33.000], ["M9", 30.960, 67.000], ["M9", 30.960, 71.000], ["M9", 30.960, 75.000], ["M9", 30.960, 79.000], ["M9", 30.960, 83.000], ["M9", 30.960, 117.000], ["M9", 30.960, 121.000], ["M9", 30.960, 125.000], ["M9", 74.160, 17.000], ["M9", 74.160, 21.000], ["M9", 74.160, 25.000], ["M9", 74.160, 29.000], ["M9", 74.160, 33.000], ["M9", 74.160, 67.000], ["M9", 74.160, 71.000], ["M9", 74.160, 75.000], ["M9", 74.160, 79.000], ["M9", 74.160, 83.000], ["M9", 74.160, 117.000], ["M9", 74.160, 121.000], ["M9", 74.160, 125.000], ["M9", 117.360, 17.000], ["M9", 117.360, 21.000], ["M9", 117.360, 25.000], ["M9", 117.360, 29.000], ["M9", 117.360, 33.000], ["M9", 117.360, 67.000], ["M9", 117.360, 71.000], ["M9", 117.360, 75.000], ["M9", 117.360, 79.000], ["M9", 117.360, 83.000], ["M9", 117.360, 117.000], ["M9", 117.360, 121.000], ["M9", 117.360, 125.000], ["M9", 182.160, 17.000], ["M9", 182.160, 21.000], ["M9", 182.160, 25.000], ["M9", 182.160, 29.000], ["M9", 182.160, 33.000], ["M9", 182.160, 67.000], ["M9", 182.160, 71.000], ["M9", 182.160, 75.000], ["M9", 182.160, 79.000], ["M9", 182.160, 83.000], ["M9", 182.160, 117.000], ["M9", 182.160, 121.000], ["M9", 182.160, 125.000], ["M9", 225.360, 17.000], ["M9", 225.360, 21.000], ["M9", 225.360, 25.000], ["M9", 225.360, 29.000], ["M9", 225.360, 33.000], ["M9", 225.360, 67.000], ["M9", 225.360, 71.000], ["M9", 225.360, 75.000], ["M9", 225.360, 79.000], ["M9", 225.360, 83.000], ["M9", 225.360, 117.000], ["M9", 225.360, 121.000], ["M9", 225.360, 125.000]]
sources.VSS = [["M9", 49.360, 42.000], ["M9", 49.360, 46.000], ["M9", 49.360, 50.000], ["M9", 49.360, 54.000], ["M9", 49.360, 58.000], ["M9", 49.360, 92.000], ["M9", 49.360, 96.000], ["M9", 49.360, 100.000], ["M9", 49.360, 104.000], ["M9", 49.360, 108.000], ["M9", 92.560, 42.000], ["M9", 92.560, 46.000], ["M9", 92.560, 50.000], ["M9", 92.560, 54.000], ["M9", 92.560, 58.000], ["M9", 92.560, 92.000], ["M9", 92.560, 96.000], ["M9", 92.560, 100.000], ["M9", 92.560, 104.000], ["M9", 92.560, 108.000], ["M9", 157.360, 42.000], ["M9", 157.360, 46.000], ["M9", 157.360, 50.000], ["M9", 157.360, 54.000], ["M9", 157.360, 58.000], ["M9", 157.360, 92.000], ["M9", 157.360, 96.000], ["M9", 157.360, 100.000], ["M9", 157.360, 104.000], ["M9", 157.360, 108.000], ["M9", 200.560, 42.000], ["M9", 200.560, 46.000], ["M9", 200.560, 50.000], ["M9", 200.560, 54.000], ["M9", 200.560, 58.000], ["M9", 200.560, 92.000], ["M9", 200.560, 96.000], ["M9", 200.560, 100.000], ["M9", 200.560, 104.000], ["M9", 200.560, 108.000], ["M9", 243.760, 42.000], ["M9", 243.760, 46.000], ["M9", 243.760, 50.000], ["M9", 243.760, 54.000], ["M9", 243.760, 58.000], ["M9", 243.760, 92.000], ["M9", 243.760, 96.000], ["M9", 243.760, 100.000], ["M9", 243.760, 104.000], ["M9", 243.760, 108.000]]

[[mode]]
name = "func"
sdc = ["constraints/bme_func.sdc"]

[[mode]]
name = "ring"
sdc = ["constraints/bme_ring.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bme_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and the 16 chains are inserted by the flow after synthesis"

# Lambda crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.ack"]
reason = "request and acknowledge of the lambda transfer, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
reason = "lambda shadow, written only while the transfer is closed (request and synchronized acknowledge low) or by a ring reset while the core is in reset, and copied by the core only while the transfer is open: at its first edge with the synchronized request high, or at its first edge after a reset that left its request or acknowledge high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
modes = ["func", "ring"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain; rst_n also by two flops in the ring domain, where the node reads it"

[[allow]]
what = "unread_input"
names = ["win_hash_data[38]", "win_hash_data[39]", "win_hash_data[42]", "win_hash_data[43]", "win_hash_data[44]", "win_hash_data[45]", "win_hash_data[46]", "win_hash_data[47]", "win_hash_data[48]", "win_hash_data[49]", "win_hash_data[50]", "win_hash_data[51]", "win_hash_data[52]", "win_hash_data[53]", "win_hash_data[54]", "win_hash_data[55]", "win_hash_data[56]", "win_hash_data[57]", "win_hash_data[58]", "win_hash_data[59]", "win_hash_data[60]", "win_hash_data[61]", "win_hash_data[62]", "win_hash_data[63]"]
reason = "bits that the table operation format leaves unused"
