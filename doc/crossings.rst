Clock-domain crossings of the link, register and sequencer units
================================================================

The link, register and sequencer units touch four clock trees: ``clk_core``, the west and east trees of ``li_clk``,
and ``apb_pclk``. All of them are asynchronous to each other. Every signal that leaves its domain either goes through
``ovf_sync`` (two flops, one instance for each bit) or is a data word that is held stable and loaded under the control
of such a synchronizer. No logic sits between a launching flop and a synchronizer's first stage, and a first stage
feeds only its second stage.

Crossings
---------

Instance names are relative to the unit. ``u_fifo`` is the ``ovf_async_fifo`` inside ``ovf_link_rx`` (write side on
the west ``li_clk`` tree, read side on ``clk_core``) and inside ``ovf_link_tx`` (write side on ``clk_core``, read side
on the east ``li_clk`` tree).

.. list-table::
   :header-rows: 1

   * - Unit
     - Signal
     - From, to
     - Scheme
     - Receiving instance
   * - ``ovf_link_rx``, ``ovf_link_tx``
     - ``write_gray`` (5 bits)
     - write side, read side
     - synchronizer, then one register
     - ``u_fifo.g_write_gray_sync[*].u_sync``
   * - ``ovf_link_rx``, ``ovf_link_tx``
     - ``read_gray`` (5 bits)
     - read side, write side
     - synchronizer, then one register
     - ``u_fifo.g_read_gray_sync[*].u_sync``
   * - ``ovf_link_rx``, ``ovf_link_tx``
     - ``write_up``
     - write side, read side
     - synchronizer
     - ``u_fifo.u_write_up_sync``
   * - ``ovf_link_rx``, ``ovf_link_tx``
     - ``read_up``
     - read side, write side
     - synchronizer
     - ``u_fifo.u_read_up_sync``
   * - ``ovf_link_rx``, ``ovf_link_tx``
     - ``storage`` words (16 bits)
     - write side, read side
     - qualified by the write pointer
     - ``u_fifo.read_data``
   * - ``ovf_seq``
     - ``commit_request``
     - ``apb_pclk``, ``clk_core``
     - synchronizer
     - ``u_request_sync``
   * - ``ovf_seq``
     - ``register_settings`` (235 bits)
     - ``apb_pclk``, ``clk_core``
     - qualified by the request
     - ``pending_settings``
   * - ``ovf_regs``
     - ``commit_acknowledge``
     - ``clk_core``, ``apb_pclk``
     - synchronizer
     - ``u_acknowledge_sync``
   * - ``ovf_regs``
     - ``commit_accepted``
     - ``clk_core``, ``apb_pclk``
     - qualified by the acknowledge
     - ``commit_answer``
   * - ``ovf_regs``
     - ``swath_busy``, ``set_pending``, ``bist_active``
     - ``clk_core``, ``apb_pclk``
     - synchronizer
     - ``u_busy_sync``, ``u_pending_sync``, ``u_bist_sync``
   * - ``ovf_regs``
     - ``core_reset_n``
     - ``clk_core``, ``apb_pclk``
     - synchronizer
     - ``u_core_reset_sync``
   * - ``ovf_regs``
     - ``swath_done_toggle``
     - ``clk_core``, ``apb_pclk``
     - synchronizer, then edge detect
     - ``u_done_sync``
   * - ``ovf_seq``
     - ``swath_done_acknowledge``
     - ``apb_pclk``, ``clk_core``
     - synchronizer
     - ``u_acknowledge_sync``

Bound on the crossing paths
---------------------------

Every path in the table takes ``set_max_delay -ignore_clock_latency 8`` and ``set_false_path -hold``. The bound is set
by the tightest of these needs:

- The bits of a Gray pointer must arrive within one period of their source clock, so that the receiver never sees two
  steps at once. The fastest source is ``clk_core`` at 8.695 ns.
- A FIFO flag must arrive no later than the pointer bits that its reset changes (see below). The pointers take one
  stage more than the flags, so the two paths may differ by up to one receiving period, again at least 8.695 ns.
- The sequencer copies the settings once and answers only when the request has stayed high for four more cycles. This
  holds while the request and settings paths differ by less than two ``clk_core`` periods (17.4 ns).
- A FIFO word is loaded three receiving edges after its pointer step, and ``commit_accepted`` two ``apb_pclk`` edges
  after the acknowledge. Both leave far more than 8 ns.
- The done toggle is delayed one ``apb_pclk`` stage behind the synchronized core reset, which needs a path difference
  under 40 ns.

Each synchronizer has two stages. We have not computed the MTBF.

FIFO sizing
-----------

Both FIFOs are 16 words deep. A pointer step reaches the other side after two synchronizer stages and the extra
register, so a word written on the input link is seen as read on the write side about 8 ``li_clk`` cycles later, and
up to 10 with 8 ns on each crossing path. ``li_ready`` is a registered output, so once it falls three more words can
still arrive (the word in the capture flops, the word on the pins and the word that the last high ``li_ready``
admitted). ``li_ready`` therefore stays high only while at least three entries are free. 10 + 3 is under 16, so the
input link sustains one word every ``li_clk`` cycle. Eight entries are not enough: in a trial build with an 8-word
receive FIFO the unit testbench measured 775 words in 1,000 cycles.

``lo_ready`` reaches only the load enables of the ``lo_data`` and ``lo_valid`` flops and a one-word skid register. The
FIFO reads against the registered skid state, so the path from the pad stays one gate deep and the output link still
moves one word a cycle.

FIFO resets
-----------

Each side of ``ovf_async_fifo`` has its own asynchronous reset. Each side also drives an "up" flag, which is low in
reset and rises at the first clock edge after the release, and receives the other side's flag through ``ovf_sync``. A
side runs only while its own flag is up and it sees the other flag up. While it does not run, it holds its pointers at
zero, the write side reports no free entry and the read side drops its output word.

A reset of either side therefore leaves both sides empty. The reset side is cleared by the reset, and the other side
clears itself when it sees the flag fall. The pointers take one register more than the flags after the synchronizer,
so a pointer that jumps to zero in a reset is never used before the flag that announces the reset. Words in the FIFO
at the reset are lost, and words written after it arrive in order.

This needs each reset to last at least three periods of the other side's clock plus 8 ns (under 40 ns here), so that
the other side has cleared before the reset side leaves reset. The interface document's minimum of 200 ns covers it. A
shorter glitch on one side can leave the pointers inconsistent.

With ``rst_n`` released on both sides, ``li_ready`` waits for the core side's flag. It is low at the first 5 to 8
rising ``li_clk`` edges after the release: 5 or 6 without delay on the crossing paths, which is what the unit
testbench saw over 23 release phases, and up to 8 with 8 ns on the path and a late synchronizer.

Settings commit handshake
-------------------------

The settings cross as a four-phase handshake. ``ovf_regs`` holds every settings register still while
``commit_request`` is high, since the APB bus is stalled for the whole handshake.

.. list-table::
   :header-rows: 1

   * - Step
     - ``ovf_regs`` (``apb_pclk``)
     - ``ovf_seq`` (``clk_core``)
   * - 1
     - A write of 1 to ``COMMIT`` raises ``commit_request`` and holds ``apb_pready`` low. If ``STATUS.CORE_RESET``
       is seen, the transfer completes at once, rejected.
     -
   * - 2
     -
     - The synchronized request copies the settings into the pending set, unless a set is pending. After four more
       cycles with the request high, the core accepts if the copy was made and ``bist_active`` is low. It raises
       ``commit_acknowledge`` with ``commit_accepted``.
   * - 3
     - The synchronized acknowledge takes ``commit_accepted`` and drops the request.
     -
   * - 4
     -
     - The request seen low drops the acknowledge.
   * - 5
     - The acknowledge seen low completes the transfer, with ``apb_pslverr`` and ``IRQ_STATUS.REJECT`` on a reject.
     -

An accepted set becomes active at once when no swath is active, also in the cycle in which the active swath ends, and
is held as pending otherwise. A commit is rejected when a set is pending at the time the request is seen, even if that
set becomes active before the answer.

The resets act as follows:

- A core reset seen on the APB side at any time between the ``COMMIT`` write and its completion completes the transfer
  as rejected, and the request is dropped. A set that the core had accepted is lost with the reset, as the interface
  document states for ``rst_n``.
- ``apb_presetn`` drops the request at once. A core that has not yet answered sees the request fall within its four
  checking cycles and abandons the copy. A core that has answered keeps the set, which was copied while the request was
  still high and so is the set from before the reset.
- During ``apb_presetn`` and until its release has passed ``ovf_reset_sync``, ``apb_pready`` is low. A transfer whose
  setup phase falls in those cycles is decoded in its access phase instead, so it completes with up to two wait states.

The unit testbench measured 7 wait states for a commit, also in the sweep with core resets, against the interface
document's 12 cycles.

The done toggle carries swath ends from ``ovf_seq`` to ``ovf_regs``, which sets ``SWATH_DONE`` on a change of the
synchronized toggle and returns the value it has taken as ``swath_done_acknowledge``. The sequencer flips the toggle
only while it equals the synchronized acknowledge, so one change is in flight at a time and the APB side sees each
change, however close two swath ends are. Ends that come while a change is in flight are sent together as one more
change. A core reset also clears the toggle. The toggle is therefore delayed one register behind the synchronized
core reset, and changes are ignored while the core is seen in reset and for two cycles after it is seen running. The
same two cycles cover the first cycles after ``apb_presetn``, when the synchronizer still holds its reset value.

What was run
------------

``tests/unit/run_control.sh`` builds the unit testbench with Verilator and runs nine tests, two of them with a second
seed, and then one deliberate fault for each test, which must fail. A stand-in for the rotation unit drives
``input_taken`` and ``input_busy``, and the done acknowledge reaches the sequencer through a point where the
testbench can hold it. In every test a monitor checks that each swath ends exactly when its output words have been
counted, row shear 1 has taken its last beat and ``input_busy`` is low, and another checks each change of the done
toggle against the acknowledge as the sequencer's synchronizer gives it.

.. list-table::
   :header-rows: 1

   * - Test
     - Result
   * - ``registers``
     - Reset values (``REVISION`` 0x04), the whole address map, widths (``IRQ_ENABLE`` [2:0]), error responses, a
       read in the first cycle after ``apb_presetn`` (2 wait states)
   * - ``commit``
     - Accept, pending, reject when pending, in BIST and in core reset, zero bands, no ``SWATH_DONE`` from a reset,
       ``BIST_END`` after the BIST hold, 7 wait states. Above four bands a ``COLUMN_STEP`` of 0x00B8_0001,
       0xFF47_FFFF or 0x8000_0000 is rejected, and 0x00B8_0000 and 0xFF48_0000 are accepted, as is 0x7FFF_FFFF at four
       bands.
   * - ``set_over_clear``
     - ``SWATH_DONE`` set and cleared in one cycle stays set (3 such cycles met in 12 swaths)
   * - ``handshake_resets``
     - ``rst_n`` and then ``apb_presetn`` asserted for 200 ns at every 3 ns step of a commit, 320 runs. No hang, no
       set held after a core reset, no set other than the written one taken
   * - ``framing``
     - Four swaths (3, 2, 0 and 2 bands, both directions), 0 to 3 page tiles a position, empty and full clips, the
       mirror bit, random ready on every stream. Descriptors and pixel words as sent, no word read before its swath.
       Swaths end on their last word or on their input (1 and 2 of three, and 0 and 3 with the second seed), and the
       swath of 0 bands ends a cycle after the one before it.
   * - ``swath_end``
     - No end on the output words alone, nor after the last beat while ``input_busy`` is high. An end on the last word
       when the input came first. A swath and a pending set of 0 bands end a cycle apart and give two toggles and
       two ``SWATH_DONE`` events, the second toggle after the acknowledge of the first. Three ends while the
       acknowledge is held give one toggle, and one more once it is released.
   * - ``link_rx``, ``link_tx``
     - 1,000 words in 1,000 cycles on each link, then random gaps and back-pressure with no word lost
   * - ``link_resets``
     - 20 resets of one side alone in mid-traffic on both FIFOs, words in order with at most one gap for each reset

All runs are as expected on revision D's RTL, in 74 s. Copies of ``ovf_seq`` that end a swath on the output count
alone or send the toggle at every end without the acknowledge fail ``framing`` and ``swath_end``, and a copy without
the rejection fails ``commit``.

Not covered: MTBF, resets shorter than the interface document's minimum, and the crossings on the netlist, which wait
for the layout.
