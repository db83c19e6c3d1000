# Written by scripts/power_sources.py from signoff/bme.toml, with the bump rows of copy 3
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
sources.VDD = [["M9", 30.960, 3.160], ["M9", 30.960, 7.160], ["M9", 30.960, 41.160], ["M9", 30.960, 45.160], ["M9", 30.960, 49.160], ["M9", 30.960, 53.160], ["M9", 30.960, 57.160], ["M9", 30.960, 91.160], ["M9", 30.960, 95.160], ["M9", 30.960, 99.160], ["M9", 30.960, 103.160], ["M9", 30.960, 107.160], ["M9", 74.160, 3.160], ["M9", 74.160, 7.160], ["M9", 74.160, 41.160], ["M9", 74.160, 45.160], ["M9", 74.160, 49.160], ["M9", 74.160, 53.160], ["M9", 74.160, 57.160], ["M9", 74.160, 91.160], ["M9", 74.160, 95.160], ["M9", 74.160, 99.160], ["M9", 74.160, 103.160], ["M9", 74.160, 107.160], ["M9", 117.360, 3.160], ["M9", 117.360, 7.160], ["M9", 117.360, 41.160], ["M9", 117.360, 45.160], ["M9", 117.360, 49.160], ["M9", 117.360, 53.160], ["M9", 117.360, 57.160], ["M9", 117.360, 91.160], ["M9", 117.360, 95.160], ["M9", 117.360, 99.160], ["M9", 117.360, 103.160], ["M9", 117.360, 107.160], ["M9", 182.160, 3.160], ["M9", 182.160, 7.160], ["M9", 182.160, 41.160], ["M9", 182.160, 45.160], ["M9", 182.160, 49.160], ["M9", 182.160, 53.160], ["M9", 182.160, 57.160], ["M9", 182.160, 91.160], ["M9", 182.160, 95.160], ["M9", 182.160, 99.160], ["M9", 182.160, 103.160], ["M9", 182.160, 107.160], ["M9", 225.360, 3.160], ["M9", 225.360, 7.160], ["M9", 225.360, 41.160], ["M9", 225.360, 45.160], ["M9", 225.360, 49.160], ["M9", 225.360, 53.160], ["M9", 225.360, 57.160], ["M9", 225.360, 91.160], ["M9", 225.360, 95.160], ["M9", 225.360, 99.160], ["M9", 225.360, 103.160], ["M9", 225.360, 107.160]]
sources.VSS = [["M9", 49.360, 16.160], ["M9", 49.360, 20.160], ["M9", 49.360, 24.160], ["M9", 49.360, 28.160], ["M9", 49.360, 32.160], ["M9", 49.360, 66.160], ["M9", 49.360, 70.160], ["M9", 49.360, 74.160], ["M9", 49.360, 78.160], ["M9", 49.360, 82.160], ["M9", 49.360, 116.160], ["M9", 49.360, 120.160], ["M9", 49.360, 124.160], ["M9", 92.560, 16.160], ["M9", 92.560, 20.160], ["M9", 92.560, 24.160], ["M9", 92.560, 28.160], ["M9", 92.560, 32.160], ["M9", 92.560, 66.160], ["M9", 92.560, 70.160], ["M9", 92.560, 74.160], ["M9", 92.560, 78.160], ["M9", 92.560, 82.160], ["M9", 92.560, 116.160], ["M9", 92.560, 120.160], ["M9", 92.560, 124.160], ["M9", 157.360, 16.160], ["M9", 157.360, 20.160], ["M9", 157.360, 24.160], ["M9", 157.360, 28.160], ["M9", 157.360, 32.160], ["M9", 157.360, 66.160], ["M9", 157.360, 70.160], ["M9", 157.360, 74.160], ["M9", 157.360, 78.160], ["M9", 157.360, 82.160], ["M9", 157.360, 116.160], ["M9", 157.360, 120.160], ["M9", 157.360, 124.160], ["M9", 200.560, 16.160], ["M9", 200.560, 20.160], ["M9", 200.560, 24.160], ["M9", 200.560, 28.160], ["M9", 200.560, 32.160], ["M9", 200.560, 66.160], ["M9", 200.560, 70.160], ["M9", 200.560, 74.160], ["M9", 200.560, 78.160], ["M9", 200.560, 82.160], ["M9", 200.560, 116.160], ["M9", 200.560, 120.160], ["M9", 200.560, 124.160], ["M9", 243.760, 16.160], ["M9", 243.760, 20.160], ["M9", 243.760, 24.160], ["M9", 243.760, 28.160], ["M9", 243.760, 32.160], ["M9", 243.760, 66.160], ["M9", 243.760, 70.160], ["M9", 243.760, 74.160], ["M9", 243.760, 78.160], ["M9", 243.760, 82.160], ["M9", 243.760, 116.160], ["M9", 243.760, 120.160], ["M9", 243.760, 124.160]]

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
