# ============================================================================
# hsd.common.toml   Macros, modes, scan and crossings of the hsd level
# ============================================================================

# Both clocks come from one source, reg_clk at half the rate with coincident
# rising edges, and the paths between them are timed as synchronous
related_clocks = [["clk", "reg_clk"]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hsd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hsd_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan, inserted in the layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after placement"

# ----------------------------------------------------------------------------
# Clock domains and crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, released through two-flop synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "scan shift takes the reset pins straight past their synchronizers"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "the register bank answers every access with OKAY, as the interface specifies"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are word aligned, so address bits 1 and 0 are ignored"

[[allow]]
what   = "unread_input"
names  = ["s_resid_tlast", "s_prev_tlast"]
reason = "pass 2 counts its beats from the image size and does not check tlast on its inputs"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

[decks]
extra_rules = false
