# tsu_top_eco: the specification's port budgets of the write-port revision

# Listed ahead of the top's limits, because the first entry that matches a
# port binds each key. Every other limit is the top's.
[[timing.port]]
name = ["smem_gnt*", "smem_rdata*"]
modes = ["func"]
input_pct = [0.0, 50.0]        # shared-memory inputs, 40% in the base

[[timing.port]]
name = ["fab_valid", "fab_addr*", "fab_data*"]
modes = ["func"]
output_pct = [0.0, 55.0]       # fabric outputs, 45% in the base
