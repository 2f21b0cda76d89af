include = "signoff/dbt_core.limits.toml"
design = "designs/dbt_core.json"

[files]
synth = "build/dbt_core/1_synth.v"
odb = "build/dbt_core/6_final.odb"
gds = "build/dbt_core/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbt_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbt_core.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "dbt_slice"
lef = "build/dbt_slice/routed/dbt_slice.lef"
gds = "build/dbt_slice/6_final.gds"
lib = { slow = "build/dbt_slice/routed/dbt_slice_slow.lib", typical = "build/dbt_slice/routed/dbt_slice_typ.lib", fast = "build/dbt_slice/routed/dbt_slice_fast.lib" }

# Scan data in functional mode, where the chains hold still
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops and stitched into chains 16 to 20 after global placement; chains 0 to 15 are the slices' own and go straight to the ports"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "hresetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through sync_2ff in reset_sync; the slices' distribution registers are cleared by the raw core reset"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "hresetn"]
modes = ["shift"]
reason = "with test_mode high every reset pin is driven from its reset port through the bypass after the last reset register, and the tester holds both resets high while the chains shift"

# AHB bridge between hclk and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request"]
reason = "request level of the AHB slave into the core side's u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_kind", "u_ahb_slave.request_index", "u_ahb_slave.request_write", "u_ahb_slave.request_data"]
reason = "held while the request is high; the core copies them only after its synchronised request rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.acknowledge", "u_cfg_bridge.core_alive"]
reason = "acknowledge and core-alive levels of the core side into the slave's u_acknowledge_sync and u_alive_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.response_data"]
reason = "held beside the acknowledge; the slave takes it only after its synchronised acknowledge rises"

# Feed points: the south end of every TopMetal1 band and channel strap, where
# the periphery's supply joins the block (flow/scripts/core_pdn.tcl lists them)
[power]
sources.VDD = [["TopMetal1", 106.32, 1.00], ["TopMetal1", 245.52, 1.00], ["TopMetal1", 384.72, 1.00], ["TopMetal1", 523.92, 1.00], ["TopMetal1", 663.12, 1.00], ["TopMetal1", 802.32, 1.00], ["TopMetal1", 941.52, 1.00], ["TopMetal1", 1080.72, 1.00], ["TopMetal1", 1219.92, 1.00], ["TopMetal1", 1359.12, 1.00], ["TopMetal1", 1498.32, 1.00], ["TopMetal1", 1637.52, 1.00], ["TopMetal1", 1776.72, 1.00], ["TopMetal1", 1915.92, 1.00], ["TopMetal1", 2055.12, 1.00], ["TopMetal1", 2194.32, 1.00], ["TopMetal1", 2219.20, 1.00], ["TopMetal1", 2333.52, 1.00], ["TopMetal1", 2472.72, 1.00], ["TopMetal1", 2611.92, 1.00], ["TopMetal1", 2751.12, 1.00], ["TopMetal1", 2890.32, 1.00], ["TopMetal1", 3029.52, 1.00], ["TopMetal1", 3168.72, 1.00], ["TopMetal1", 3307.92, 1.00], ["TopMetal1", 3447.12, 1.00], ["TopMetal1", 3586.32, 1.00], ["TopMetal1", 3725.52, 1.00], ["TopMetal1", 3864.72, 1.00], ["TopMetal1", 4003.92, 1.00], ["TopMetal1", 4143.12, 1.00], ["TopMetal1", 4282.32, 1.00], ["TopMetal1", 4421.52, 1.00], ["TopMetal1", 4446.40, 1.00], ["TopMetal1", 4560.72, 1.00], ["TopMetal1", 4699.92, 1.00], ["TopMetal1", 4839.12, 1.00], ["TopMetal1", 4978.32, 1.00], ["TopMetal1", 5117.52, 1.00], ["TopMetal1", 5256.72, 1.00], ["TopMetal1", 5395.92, 1.00], ["TopMetal1", 5535.12, 1.00], ["TopMetal1", 5674.32, 1.00], ["TopMetal1", 5813.52, 1.00], ["TopMetal1", 5952.72, 1.00], ["TopMetal1", 6091.92, 1.00], ["TopMetal1", 6231.12, 1.00], ["TopMetal1", 6370.32, 1.00], ["TopMetal1", 6509.52, 1.00], ["TopMetal1", 6648.72, 1.00], ["TopMetal1", 6673.60, 1.00], ["TopMetal1", 6787.92, 1.00], ["TopMetal1", 6927.12, 1.00], ["TopMetal1", 7066.32, 1.00], ["TopMetal1", 7205.52, 1.00], ["TopMetal1", 7344.72, 1.00], ["TopMetal1", 7483.92, 1.00], ["TopMetal1", 7623.12, 1.00], ["TopMetal1", 7762.32, 1.00], ["TopMetal1", 7901.52, 1.00], ["TopMetal1", 8040.72, 1.00], ["TopMetal1", 8179.92, 1.00], ["TopMetal1", 8319.12, 1.00], ["TopMetal1", 8458.32, 1.00], ["TopMetal1", 8597.52, 1.00], ["TopMetal1", 8736.72, 1.00], ["TopMetal1", 8875.92, 1.00]]
sources.VSS = [["TopMetal1", 36.72, 1.00], ["TopMetal1", 175.92, 1.00], ["TopMetal1", 315.12, 1.00], ["TopMetal1", 454.32, 1.00], ["TopMetal1", 593.52, 1.00], ["TopMetal1", 732.72, 1.00], ["TopMetal1", 871.92, 1.00], ["TopMetal1", 1011.12, 1.00], ["TopMetal1", 1150.32, 1.00], ["TopMetal1", 1289.52, 1.00], ["TopMetal1", 1428.72, 1.00], ["TopMetal1", 1567.92, 1.00], ["TopMetal1", 1707.12, 1.00], ["TopMetal1", 1846.32, 1.00], ["TopMetal1", 1985.52, 1.00], ["TopMetal1", 2124.72, 1.00], ["TopMetal1", 2209.20, 1.00], ["TopMetal1", 2263.92, 1.00], ["TopMetal1", 2403.12, 1.00], ["TopMetal1", 2542.32, 1.00], ["TopMetal1", 2681.52, 1.00], ["TopMetal1", 2820.72, 1.00], ["TopMetal1", 2959.92, 1.00], ["TopMetal1", 3099.12, 1.00], ["TopMetal1", 3238.32, 1.00], ["TopMetal1", 3377.52, 1.00], ["TopMetal1", 3516.72, 1.00], ["TopMetal1", 3655.92, 1.00], ["TopMetal1", 3795.12, 1.00], ["TopMetal1", 3934.32, 1.00], ["TopMetal1", 4073.52, 1.00], ["TopMetal1", 4212.72, 1.00], ["TopMetal1", 4351.92, 1.00], ["TopMetal1", 4436.40, 1.00], ["TopMetal1", 4491.12, 1.00], ["TopMetal1", 4630.32, 1.00], ["TopMetal1", 4769.52, 1.00], ["TopMetal1", 4908.72, 1.00], ["TopMetal1", 5047.92, 1.00], ["TopMetal1", 5187.12, 1.00], ["TopMetal1", 5326.32, 1.00], ["TopMetal1", 5465.52, 1.00], ["TopMetal1", 5604.72, 1.00], ["TopMetal1", 5743.92, 1.00], ["TopMetal1", 5883.12, 1.00], ["TopMetal1", 6022.32, 1.00], ["TopMetal1", 6161.52, 1.00], ["TopMetal1", 6300.72, 1.00], ["TopMetal1", 6439.92, 1.00], ["TopMetal1", 6579.12, 1.00], ["TopMetal1", 6663.60, 1.00], ["TopMetal1", 6718.32, 1.00], ["TopMetal1", 6857.52, 1.00], ["TopMetal1", 6996.72, 1.00], ["TopMetal1", 7135.92, 1.00], ["TopMetal1", 7275.12, 1.00], ["TopMetal1", 7414.32, 1.00], ["TopMetal1", 7553.52, 1.00], ["TopMetal1", 7692.72, 1.00], ["TopMetal1", 7831.92, 1.00], ["TopMetal1", 7971.12, 1.00], ["TopMetal1", 8110.32, 1.00], ["TopMetal1", 8249.52, 1.00], ["TopMetal1", 8388.72, 1.00], ["TopMetal1", 8527.92, 1.00], ["TopMetal1", 8667.12, 1.00], ["TopMetal1", 8806.32, 1.00]]
