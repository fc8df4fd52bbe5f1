# ----------------------------------------------------------------------------
# hibiscus_oam.toml    sign-off configuration of hibiscus_oam
# ----------------------------------------------------------------------------

include = ["signoff/hibiscus_oam.limits.toml", "signoff/hibiscus_oam.$variant.toml"]
name    = "hibiscus_oam-$variant"
design  = "$design"
patience = 4

[vars]
variant = "base"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hibiscus_oam.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hibiscus_oam.shift.sdc"]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The register port's four-phase handshake: the request level into the core
# clock, the acknowledge level back into the management clock, and each
# side's synchronized reset into the other side
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cdc.request", "u_regs.ack", "u_core_reset.u_sync.sync_out", "u_mgmt_reset.u_sync.sync_out"]
reason = "handshake levels and synchronized resets, each into a two-flop synchronizer of oam_sync"

# The request word is held from the request's rise until the acknowledge
# falls, and the core captures it once u_request_sync has passed the request
[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.req_we", "u_reg_cdc.req_addr", "u_reg_cdc.req_wdata"]
reason = "held request word, captured by the core behind u_request_sync"

# The core holds its read word while its acknowledge is high, and reg_rdata
# loads it when u_ack_sync's output completes the request
[[crossing]]
scheme = "qualified"
from   = ["u_regs.rdata"]
reason = "held read word, loaded into reg_rdata behind u_ack_sync"

# Each reset port reaches only its synchronizer in functional mode. Shift
# mode, where test mode bypasses the synchronizers, needs no entry: its
# chains are scan flops, and sign-off does not search a mode that only shifts.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "mgmt_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs into the two-flop synchronizers of u_core_reset and u_mgmt_reset"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains are stitched by location after placement (flow/scan_stitch.tcl)
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the RTL ties scan_out low and leaves scan_in open; the layout stitches eight chains"

# ----------------------------------------------------------------------------
# Unread inputs and constant outputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port ignores address bits 1:0, as the interface specifies"

[[allow]]
what   = "unread_input"
names  = [
    "ccm_data[63]", "ccm_data[64]", "ccm_data[65]", "ccm_data[66]", "ccm_data[67]", "ccm_data[68]", "ccm_data[69]", "ccm_data[70]",
    "ccm_data[71]", "ccm_data[72]", "ccm_data[73]", "ccm_data[74]", "ccm_data[75]", "ccm_data[76]", "ccm_data[77]", "ccm_data[78]",
    "ccm_data[79]", "ccm_data[80]", "ccm_data[81]", "ccm_data[82]", "ccm_data[83]", "ccm_data[84]", "ccm_data[85]", "ccm_data[86]",
    "ccm_data[87]", "ccm_data[88]", "ccm_data[89]", "ccm_data[90]", "ccm_data[91]", "ccm_data[92]", "ccm_data[93]", "ccm_data[94]",
    "ccm_data[95]", "ccm_data[96]", "ccm_data[97]", "ccm_data[98]", "ccm_data[99]", "ccm_data[100]", "ccm_data[101]", "ccm_data[102]",
    "ccm_data[103]", "ccm_data[104]", "ccm_data[105]", "ccm_data[106]", "ccm_data[107]", "ccm_data[108]", "ccm_data[109]", "ccm_data[110]",
    "ccm_data[111]", "ccm_data[112]", "ccm_data[113]", "ccm_data[114]", "ccm_data[115]", "ccm_data[116]", "ccm_data[117]", "ccm_data[118]",
    "ccm_data[119]", "ccm_data[120]", "ccm_data[121]", "ccm_data[122]", "ccm_data[123]", "ccm_data[124]", "ccm_data[125]", "ccm_data[126]",
    "ccm_data[127]",
]
reason = "CCM record bits 127:63 are reserved"

[[allow]]
what   = "constant_output"
names  = [
    "desc_data[19]", "desc_data[20]", "desc_data[21]", "desc_data[22]", "desc_data[23]", "desc_data[24]", "desc_data[25]", "desc_data[26]",
    "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]",
    "desc_data[80]", "desc_data[81]", "desc_data[82]", "desc_data[83]", "desc_data[84]", "desc_data[85]", "desc_data[86]", "desc_data[87]",
    "desc_data[88]", "desc_data[89]", "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]",
]
reason = "descriptor bits 31:19 and 95:80 are reserved and driven low"
