yosys -import

# Units are read by their ports alone, so only the top level is elaborated.
foreach file [lsort [glob rtl/lpm_*.v]] {
  read_verilog -lib $file
}
read_verilog rtl/digne_lpm.v
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 12}]
hierarchy -top digne_lpm -chparam LANES $lanes

# The top level's own logic becomes single-bit gates between the instances.
yosys proc
opt_clean
techmap
opt_clean

file mkdir build/flow
write_json build/flow/bitcount.json
puts [exec python3 scripts/bitcount.py build/flow/bitcount.json]
