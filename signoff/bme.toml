include = "signoff/bme.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/bme/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bme/base/6_final.odb"
gds = "build/flow/results/asap7/bme/base/6_final.gds"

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
reason = "lambda shadow, stable while the request is open and copied when the synchronized request rises"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
modes = ["func", "ring"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain"

[[allow]]
what = "constant_output"
names = ["res_data[127]"]
reason = "reserved result bit, tied low"

[[allow]]
what = "unread_input"
names = ["win_hash_data[38]", "win_hash_data[39]", "win_hash_data[42]", "win_hash_data[43]", "win_hash_data[44]", "win_hash_data[45]", "win_hash_data[46]", "win_hash_data[47]", "win_hash_data[48]", "win_hash_data[49]", "win_hash_data[50]", "win_hash_data[51]", "win_hash_data[52]", "win_hash_data[53]", "win_hash_data[54]", "win_hash_data[55]", "win_hash_data[56]", "win_hash_data[57]", "win_hash_data[58]", "win_hash_data[59]", "win_hash_data[60]", "win_hash_data[61]", "win_hash_data[62]", "win_hash_data[63]"]
reason = "bits that the table operation format leaves unused"
