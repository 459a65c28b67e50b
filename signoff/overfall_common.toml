[files]
synth = "$flow_build/synth/overfall.v"
odb = "$flow_build/final/overfall.odb"
gds = "$flow_build/final/overfall.gds"

[decks]
extra_rules = true                 # the kit's sg13g2_maximal.drc too, which a release over 10,000 cells leaves out; over an hour in r10

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[timing.macro_pin]]
name = ["u_pad_li_ready/pad", "u_pad_lo_clk/pad", "u_pad_lo_valid/pad", "u_pad_lo_data_*/pad", "u_pad_apb_pready/pad", "u_pad_apb_pslverr/pad", "u_pad_apb_prdata_*/pad", "u_pad_irq/pad", "u_pad_jtag_tdo/pad"]
reason = "The board loads these output pads with 3 pF (link), 10 pF (APB, irq, and lo_data in scan test) and 8 pF (jtag_tdo, the TAP header), above their Liberty max_capacitance (2.1 pF at the slow corner, 6.5 pF at the fast one) but inside their delay tables, which reach 15 pF for the output pads and 10 pF, with their own pin, for the tri-state pad behind jtag_tdo."

[[timing.offset]]
name = ["u_core.u_link_rx.captured_*_reg", "u_core.u_link_rx.link_ready_reg", "u_core.u_link_rx.u_fifo.storage[*]_reg", "u_core.u_link_west_reset_sync.second_stage_reg", "u_core.u_link_tx.link_data[*]_reg", "u_core.u_link_tx.link_valid_reg", "u_core.u_link_tx.skid_*_reg", "u_core.u_link_tx.u_fifo.read_data[*]_reg"]
reason = "li_clk has two trees that are not balanced to each other: a shallow west tree for link receive and li_ready, and an east tree for link transmit and the lo_clk forward. Their port registers are clocked apart from the clock's mean arrival by design, and the link budgets count from the pins. A scan chain that starts in the west link domain takes its first flop's scan input from li_data, so a receive FIFO word flop or the west reset synchronizer can be a port register too. In test mode the east tree's flops, whose FIFO read side ends scan chains, follow the east trunk."

[[timing.offset]]
name = ["u_core.u_tap.tdo_reg", "u_core.u_tap.tdo_enable_reg"]
reason = "The two flops behind jtag_tdo take the falling jtag_tck edge from an inverter of their own beside the pad, ahead of the TAP's tree, so that the pad with its 8 pF load meets its 8 ns budget; they are clocked apart from the tree's mean arrival by design."

# CROSSINGS
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n", "apb_presetn"]
reason = "In scan test the reset pins drive the flops directly, past their synchronizers, and the tester changes them only between patterns."

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n", "apb_presetn", "jtag_trst_n"]
to = ["u_core.u_core_reset_sync.*_stage_reg", "u_core.u_link_*_reset_sync.*_stage_reg", "u_core.u_apb_reset_sync.*_stage_reg", "u_core.u_tap_reset_sync.*_stage_reg"]
reason = "Each reset asserts asynchronously and is released through a two-flop reset synchronizer in every domain that it clears."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_*.u_fifo.write_gray[*]_reg", "u_core.u_link_*.u_fifo.read_gray[*]_reg", "u_core.u_link_*.u_fifo.*_up_reg", "u_core.u_core_reset_sync.second_stage_reg", "u_core.u_regs.commit_request_reg", "u_core.u_seq.commit_acknowledge_reg", "u_core.u_seq.swath_busy_reg", "u_core.u_seq.set_pending_reg", "u_core.u_seq.swath_done_toggle_reg", "u_core.u_regs.done_toggle_delayed_reg", "u_core.u_mbist.active_reg", "u_core.u_mbist.done_reg", "u_core.u_mbist.*.fail_reg", "u_core.u_tap.control[0]_reg"]
reason = "FIFO Gray pointers and reset flags, the commit handshake, the core's reset and status levels, the done toggle and its acknowledge, BIST status and the BIST run request, each into an ovf_sync."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_*.u_fifo.storage[*]_reg"]
to = ["u_core.u_link_*.u_fifo.read_data[*]_reg"]
reason = "FIFO words are read only up to the synchronized write pointer, so a word is stable when it is taken."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.row1_*_reg", "u_core.u_regs.column_*_reg", "u_core.u_regs.row2_*_reg", "u_core.u_regs.bands[*]_reg", "u_core.u_regs.direction_reg", "u_core.u_regs.background[*]_reg"]
to = ["u_core.u_seq.pending_settings[*]_reg"]
reason = "The settings set is copied while the synchronized commit request is high, and the APB side holds it stable until the acknowledge returns."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_seq.commit_accepted_reg"]
to = ["u_core.u_regs.commit_answer_reg"]
reason = "The core's answer is held while it acknowledges, and the APB side takes it after the synchronized acknowledge."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tap.control[*]_reg"]
to = ["u_core.u_mbist.inject_held[*]_reg"]
reason = "The injection bits are static while a run is requested, and memory BIST takes them on the rising edge of the synchronized run request."

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn", "li_clk", "li_valid", "li_data", "lo_ready", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata", "u_core.u_link_rx.link_ready_reg", "u_core.u_link_tx.link_data[*]_reg", "u_core.u_link_tx.link_valid_reg", "u_core.u_regs.irq_reg", "u_core.u_regs.prdata[*]_reg", "u_core.u_regs.pready_reg", "u_core.u_regs.pslverr_reg"]
to = ["u_core.u_tap.data_shift[*]_reg"]
reason = "The boundary-scan register samples the pins at a jtag_tck edge in Capture-DR, as IEEE 1149.1 allows for SAMPLE. Nothing in the chip uses the sample, which is only shifted out on jtag_tdo."

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set before operation or scan test starts and does not change during either."

[[inserted]]
hold = { test_mode = 0 }
stage = "layout"
reason = "The flow swaps in scan flops before placement and stitches the chains after it. With test_mode low every scan enable is low and the scan pad muxes pass the output link, so the netlist is compared in functional operation."

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "Lockup latches (sg13g2_dllrq_1, RESET_B tied high) where a scan chain passes from one clock tree to the next; the flow inserts them when it stitches the chains."
