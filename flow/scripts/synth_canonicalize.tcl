# Row sums of the pairing unit and the refinement array

# Each row sum is a chain of eight byte adds. Flattened, wreduce narrows the
# first partial sum but leaves its reader with explicit zero bits, so alumacc
# keeps that add out of the sum's $macc and the netlist no longer matches the
# RTL's eight-operand tree. Narrowing both modules here, before flattening,
# lets alumacc take all eight bytes.
opt_expr bme_pair* bme_refine*
opt_clean bme_pair* bme_refine*
wreduce bme_pair* bme_refine*
opt_clean bme_pair* bme_refine*
