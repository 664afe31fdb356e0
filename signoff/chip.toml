include = "signoff/chip.limits.toml"
design = "design.json"
patience = 4

# The flow's results and the finished GDS; a trial build elsewhere is judged
# with -D results=... -D finished=...
[vars]
results = "build/orfs/chip/results/ihp-sg13g2/chip/base"
finished = "build/finish"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$finished/katun_chip.gds"

[[mode]]
name = "func"
sdc = ["sdc/chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/chip_shift.sdc"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "katun_match"
lef = "build/orfs/match/results/ihp-sg13g2/match/base/katun_match.lef"
gds = "build/orfs/match/results/ihp-sg13g2/match/base/6_final.gds"
lib = { slow = "build/orfs/match/results/ihp-sg13g2/match/base/katun_match_slow.lib", typical = "build/orfs/match/results/ihp-sg13g2/match/base/katun_match_typ.lib", fast = "build/orfs/match/results/ihp-sg13g2/match/base/katun_match_fast.lib" }

# Gated clocks of the two forwarded buses, clk/2 inside the chip
[[timing.clock]]
name = "gnt_div"
modes = ["func"]
period_ns = 14.5454

[[timing.clock]]
name = "cfg_div"
modes = ["func"]
period_ns = 14.5454

# The pin latches pass data while the divided clocks are low, so the data
# pins change on the falling edge, in the middle of the peers' window. They
# sit at that edge's arrival, 0.6 ns from the rising edge's mean on C20.
[[timing.offset]]
name = ["u_core/grant_pin_data*", "u_core/gnt_frame*", "u_core/cfg_data*", "u_core/cfg_frame*"]
reason = "pin latches of the forwarded buses, clocked on the divided clocks' falling edge for pin timing"

# Static test pins, the reset and the asynchronous alarm
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# Scan shift at 20 MHz: scan in on the peer A pins, driven by the tester at
# 25 +/- 2 ns, scan out on the grant pins, strobed 20 ns after the edge, so
# 30 ns before the next one
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [23.0, 27.0]
output_ns = [0.0, 30.0]
load_ff = 8000

# The output pads drive the 8 pF board loads of the specification, beyond the
# pads' own Liberty limits
[[timing.macro_pin]]
name = ["u_pad_gnt_clk/pad", "u_pad_gnt_frame/pad", "u_pad_gnt_data_*/pad", "u_pad_cfg_clk/pad", "u_pad_cfg_frame/pad", "u_pad_cfg_data_*/pad", "u_pad_spi_miso/pad", "u_pad_alarm/pad"]
reason = "8 pF board loads of the specification, beyond the output pads' Liberty limits and within their tables"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
reason = "scan flops are swapped in after synthesis and stitched by the flow; each chain runs from its pad through the matcher, and the top's flops follow the matcher's scan_out to the gnt_data test muxes, so in test mode those pins show the top's last flop"
stage = "layout"

# Clock-domain crossings of the mission mode, as the design plan's clock
# section gives them: two-flop synchronizers on every pointer and flag, data
# held stable behind them, and a synchronizer on each domain's reset.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_req_rx.read_bin[5]", "u_core.u_req_rx.read_gray", "u_core.u_req_rx.write_bin[5]", "u_core.u_req_rx.write_gray", "u_core.u_spi_regs.read_ack", "u_core.u_spi_regs.u_shift.read_toggle", "u_core.u_spi_regs.u_shift.write_toggle", "u_core.u_xchg_rx_a.hold_toggle", "u_core.u_xchg_rx_b.hold_toggle"]
reason = "request FIFO's Gray pointers (the top bit is shared with the binary count); SPI read and write toggles and their acknowledge; the peer receivers' handoff toggles"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_spi_regs.ctrl"]
reason = "the reset pin and the soft-reset bits of CTRL reach each domain only through its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_xchg_rx_a.hold_word", "u_core.u_xchg_rx_a.hold_crc", "u_core.u_xchg_rx_a.hold_valid", "u_core.u_xchg_rx_b.hold_word", "u_core.u_xchg_rx_b.hold_crc", "u_core.u_xchg_rx_b.hold_valid"]
reason = "a peer receiver's handoff register, loaded on its receive clock and stable until its toggle has passed the synchronizer into clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_req_rx.memory"]
to = ["u_core.u_req_rx.read_entry", "u_core.inc_request", "u_core.q_hold"]
reason = "request FIFO entries, taken in clk only on a pop, which follows from the synchronized write pointer. read_entry loads with the pop as its enable, and each bank's inc_request and q_hold take the entry at the read pointer ANDed with the pop (rx_next_valid)"

# The address copies have no enable, so they can sample a word while the
# request clock writes it
[[crossing]]
scheme = "other"
from = ["u_core.u_req_rx.memory"]
to = ["u_core.inc_addr"]
reason = "each bank's increment address copy samples the FIFO entry at the read pointer on every clk edge, also while req_clk writes that entry into an empty FIFO, and its bank takes the copy only with inc_valid (inc_request and counting). inc_request loads on the pop of that same entry, and by the pop edge the entry has been stable for at least 11.8 ns, because it is written one req_clk period (10 ns) after the write pointer moves, and the pop edge comes at least three clk periods (21.82 ns) after that move, since the pointer passes two synchronizer stages and write_gray_late before the pop rises"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.u_shift.write_data", "u_core.u_spi_regs.u_shift.address"]
reason = "SPI address and write data, held in the spi_sck domain until the write toggle has passed the synchronizer into clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.read_hold"]
reason = "register read data, loaded in clk together with its acknowledge; the shifter takes it only once the acknowledge has passed the synchronizer into spi_sck"

[[crossing]]
scheme = "other"
from = ["u_core.u_clk_rst.u_chip_rst.u_sync.q"]
reason = "the chip reset, synchronized to clk, resets the SPI shifter asynchronously; spi_sck is idle while the chip leaves reset, and spi_csn resets the shifter before each command"

[[crossing]]
scheme = "static"
from = ["u_core.u_match.loc_class", "u_core.u_match.vote_class"]
reason = "the matcher's class bits above the four built classes are tied low"

[[crossing]]
scheme = "other"
from = ["pa_data"]
to = ["u_core.u_match.scan_in"]
reason = "the matcher's scan inputs on the peer A data pads, used only in shift mode, where every domain runs on clk"

# Forwarded-bus pins
[[allow]]
what = "latch"
names = ["u_core.grant_pin_data", "u_core.gnt_frame", "u_core.cfg_data", "u_core.cfg_frame"]
reason = "each grant and configuration pin is held by a latch that is open while its forwarded clock is low, so that a beat reaches the pins half a clk period after the clock's rising edge, in the middle of the receivers' window at every corner"
