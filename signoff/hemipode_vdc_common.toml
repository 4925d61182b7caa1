# Settings that both revisions of Hemipode-VDC share: modes, macros, scan, crossings, unread
# inputs and coverage exclusions. Included by hemipode_vdc.toml and hemipode_vdc_final.toml.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan chains and their enable come from the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched by location after global placement"

# APB inputs that neither revision reads (doc/interface.rst)
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pprot[1]", "apb_pprot[2]"]
reason = "registers are word aligned, so the address's two low bits select nothing; the completer takes an access in its setup phase and holds it by its own state, so PENABLE adds nothing; only pprot[0] (privileged) is judged"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]"]
reason = "every writable field lies in bits 2 to 0 (CTRL's enable, flush and PLB clear; ERR_INFO's clear bits), so the other data bits and the strobes of bytes 1 to 3 write nothing"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchroniser"

# APB handshake between pclk and clk (rtl/vdc_apb.sv)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.ack", "u_ctrl.ready"]
reason = "the four-phase request (pclk to clk) and acknowledge (clk to pclk) and the cache's ready level (clk to pclk), each through a two-flop synchroniser without reset (vdc_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_write", "u_apb.held_addr*", "u_apb.held_wdata*", "u_apb.held_strb*", "u_apb.held_priv"]
to = ["u_apb.reg_write", "u_apb.reg_addr*", "u_apb.reg_wdata*", "u_apb.reg_strb*", "u_apb.reg_priv"]
reason = "the access is held in pclk registers from the setup phase while the request is high, and clk captures it through the clock gate u_cg_capture, enabled on the rising edge of the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.answer_rdata*", "u_apb.answer_error"]
to = ["u_apb.apb_prdata*", "u_apb.apb_pslverr"]
reason = "the answer is held in clk registers while the acknowledge is high, and pclk takes it through the clock gate u_cg_response and the select of PSLVERR, both from the synchronised acknowledge (complete)"

# Code that no legal input reaches
[[coverage.exclude]]
module = "vdc_ctrl"
text = ["if (event_first[2])", "if (event_first[3])", "if (event_first[4])"]
reason = "tag parity errors of port 0, port 1 and the fill or flush tag read: every tag write (initialisation, install, flush step, store buffer) carries the parity of the entry it writes, and the initialisation writes every set before ready rises, so no entry with bad parity is ever read"

[[coverage.exclude]]
module = "vdc_hit"
text = ["assign parity_way"]
reason = "way of a tag parity error, which no input can cause: every tag write carries the parity of the entry it writes, and the initialisation writes every set before ready rises"

[[coverage.exclude]]
module = "vdc_miss"
text = ["posedge corrupt_gclk"]
reason = "capture of a tag parity error found by a fill or flush tag read, which no input can cause: every tag write carries the parity of the entry it writes, and the initialisation writes every set before ready rises"

[[coverage.exclude]]
module = "vdc_miss"
text = ["default: begin"]
reason = "default arms of the case statements on the sequencer state, which is loaded only with the five codes of seq_t and reset to SEQ_IDLE, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "vdc_port"
text = ["default: begin"]
reason = "default arm of the replay slot state, which is loaded only with the five codes of slot_t and reset to SLOT_NONE, so codes 5 to 7 never occur"
