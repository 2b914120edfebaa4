Aldebaran-DIVEQ interface
=========================

This document gives what is seen at the ports and registers of ``diveq``. It is written so that the block can be
verified from it without reading the RTL. The arithmetic behind the outputs is in the specification (*Aldebaran-DIVEQ
specification*, section *Datapath arithmetic*). The top module is ``diveq`` with one parameter, ``LANES`` (default 2).

Ports
-----

All ports are on the block edge given below. Every input except the clocks, the resets and ``test_mode`` is sampled on
the rising edge of its clock. Outputs change after the rising edge of their clock.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 10 52

   * - port
     - dir
     - clock
     - edge
     - function
   * - ``smp_a_i[9:0]``, ``smp_a_q[9:0]``
     - in
     - clk_dsp
     - west
     - branch a sample, two's complement
   * - ``smp_b_i[9:0]``, ``smp_b_q[9:0]``
     - in
     - clk_dsp
     - west
     - branch b sample, two's complement
   * - ``smp_valid``
     - in
     - clk_dsp
     - west
     - both branches carry a sample in this cycle
   * - ``sym_i[11:0]``, ``sym_q[11:0]``
     - out
     - clk_dsp
     - east
     - combined symbol, two's complement, held between valids
   * - ``sym_valid``
     - out
     - clk_dsp
     - east
     - one cycle per symbol
   * - ``sym_lock``
     - out
     - clk_dsp
     - east
     - the equalizer is locked (section *Lock*)
   * - ``clk_reg``
     - in
     - 
     - north
     - register port clock, 50 MHz
   * - ``rst_reg_n``
     - in
     - async
     - north
     - register port reset, asserted low
   * - ``reg_req``
     - in
     - clk_reg
     - north
     - access request, four-phase
   * - ``reg_we``
     - in
     - clk_reg
     - north
     - write when high, read when low
   * - ``reg_addr[11:0]``
     - in
     - clk_reg
     - north
     - word address
   * - ``reg_wdata[31:0]``
     - in
     - clk_reg
     - north
     - write data
   * - ``reg_ack``
     - out
     - clk_reg
     - north
     - access done, four-phase
   * - ``reg_rdata[31:0]``
     - out
     - clk_reg
     - north
     - read data, valid while ``reg_ack`` is high after a read
   * - ``tck``
     - in
     - 
     - north
     - JTAG test clock, 20 MHz
   * - ``rst_tap_n``
     - in
     - async
     - north
     - TAP reset (TRST), asserted low
   * - ``tap_tms``, ``tap_tdi``
     - in
     - tck
     - north
     - JTAG mode select and data in
   * - ``tap_tdo``
     - out
     - tck
     - north
     - JTAG data out, launched on the rising edge of ``tck``
   * - ``tap_tdo_en``
     - out
     - tck
     - north
     - ``tap_tdo`` is driven (Shift-IR and Shift-DR)
   * - ``clk_dsp``
     - in
     - 
     - south
     - datapath clock, 137.5 MHz
   * - ``rst_dsp_n``
     - in
     - async
     - south
     - datapath reset, asserted low
   * - ``test_mode``
     - in
     - static
     - south
     - scan test: reset synchronizers bypassed
   * - ``scan_en``
     - in
     - static
     - south
     - scan shift: clock gates open, flops shift
   * - ``scan_in[7:0]``
     - in
     - per chain
     - south
     - scan chain inputs (chains 0 to 5 clk_dsp, 6 clk_reg, 7 tck)
   * - ``scan_out[7:0]``
     - out
     - per chain
     - south
     - scan chain outputs, tied low until the chains are stitched

Sample and symbol ports
-----------------------

The front end presents both branches' samples together with ``smp_valid``, one pair every C/2 = 6 cycles. Samples
presented at the first two rising edges of ``clk_dsp`` after ``rst_dsp_n`` rises are ignored, because the reset is
released through a two-stage synchronizer; the first one accepted is presented at the third edge or later. Symbol n leaves on ``sym_i`` and ``sym_q`` with ``sym_valid`` high for one cycle. The
path from the sample pins to the symbol pins passes L = C + 10 = 22 registers: ``sym_valid`` is launched by the 21st
rising edge after the edge that takes sample 2n + 1, and the next stage takes it at the 22nd. Counted from the edge that
takes the sample to the edge that takes the symbol, the latency is exactly 22 cycles. ``sym_lock`` changes only with ``sym_valid`` and gives the lock state of that
symbol. While ``rst_dsp_n`` is low, ``sym_valid`` and ``sym_lock`` are low and ``sym_i`` and ``sym_q`` are zero.

Register port
-------------

The register port is a four-phase handshake in the clk_reg domain:

1. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. They must stay stable until
   ``reg_ack`` rises.
2. The block performs the access in clk_dsp and raises ``reg_ack``. After a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high.
3. The master lowers ``reg_req``, and the block then lowers ``reg_ack``.
4. The master may raise ``reg_req`` again only once ``reg_ack`` is low.

An access takes about 12 clk_reg cycles when the target is free. A read of an SRAM waits at most about C + 4 clk_dsp
cycles for its bank (see *Access ordering*). Writes to read-only or unused addresses and writes to SRAM-backed
addresses are acknowledged and have no effect. Reads of unused addresses return zero.

Registers
---------

Addresses are word addresses. A write to a configuration register takes effect within four clk_dsp cycles of the
access. The reference model applies configuration from symbol 0, so the testbench writes it before the first sample.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 14 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0xD1E0_0100 + LANES
     - [31:8] block and version, [7:0] ``LANES``
   * - 0x001
     - ``CONTROL``
     - RW
     - 0x0000_0031
     - [0] adapt_en, [1] track_force, [2] snap_force, [3] pause, [4] snap_en, [5] restore_en
   * - 0x002
     - ``LOOP``
     - RW
     - 0x0004_0A10
     - [4:0] mu_shift (values below 8 act as 8), [11:8] kp, [19:16] ki
   * - 0x003
     - ``WINDOW``
     - RW
     - 0x00C0_100A
     - [4:0] k (writes below 10 store 10, above 16 store 16), [15:8] ring_bins (0 means 256), [23:16] ring_thr
   * - 0x004
     - ``LOCK``
     - RW
     - 0x0000_020C
     - [7:0] err_thr, [11:8] fade_shift
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] cadence_error (sticky, write 1 to clear), [1] released, [2] lock, [3] sum_settled, [4] a_settled,
       [5] b_settled, [6] frozen, [7] bist_hold, [8] clear_busy, [9] bist_denied (sticky, write 1 to clear),
       [10] a_faded, [11] b_faded, [12] error_ok
   * - 0x00A
     - ``GAIN``
     - RO
     - 0x0400_0400
     - [11:0] g_a, [27:16] g_b (Q4.8)
   * - 0x00B
     - ``SLOT_VALID``
     - RO
     - 0
     - [15:0] branch a slots, [31:16] branch b slots
   * - 0x00C
     - ``ERROR_MEAN``
     - RO
     - 0
     - [15:0] Σe >> k of the last judged window, saturated
   * - 0x00D
     - ``WINDOWS``
     - RO
     - 0
     - [15:0] windows judged since the last reset or BIST run, saturated
   * - 0x100 + 32 b + k
     - ``TAP``
     - RO
     - 
     - tap k (0 to 23) of branch b (0 a, 1 b): {c_q[15:0], c_i[15:0]}
   * - 0x400 + 256 h + j
     - ``HIST``
     - RO
     - 
     - bin j of the frozen bank of histogram h (0 a, 1 b, 2 sum)
   * - 0x800 + 256 t + a
     - ``TAPBANK``
     - RO
     - 
     - word a of tap bank t (0 u_tapbank_a0, 1 u_tapbank_a1, 2 u_tapbank_b0, 3 u_tapbank_b1)

Status bits [1] to [5] and [10] to [12] change only at verdicts (*Aldebaran-DIVEQ specification*, section
*Verdicts*). ``STATUS.lock`` equals the ``sym_lock`` of the latest symbol. A read of ``TAP`` returns the coefficient
that the FIR uses in some cycle of the access, and a set of 24 reads is not atomic.

Access ordering
---------------

Where requests meet on one address or resource, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - histogram updater and ring monitor or clear pass
     - never on one bank: the updater writes the active bank, the monitor and the clear use the frozen bank
   * - register read and monitor or clear step, on the frozen bank
     - the read is served first, and the pass continues one cycle later
   * - register read and snapshot, on a tap bank
     - the read is served between snapshots; a read waiting at the boundary delays the snapshot by one symbol
   * - register read and restore, on a tap bank
     - the restore goes first, and the read waits at most C + 4 cycles
   * - snapshot and restore of one branch at one verdict
     - cannot meet: a faded branch is restored and not stored
   * - pause and swap
     - pause takes effect at the next swap; further swaps wait until pause falls and the held bank is cleared
   * - any register read of an SRAM while BIST holds the banks
     - answered at once with 0xB157_B157, and ``STATUS.bist_denied`` is set; a read that its bank has not answered
       when BIST takes the banks is answered the same way at that moment
   * - register write and BIST
     - configuration registers are written as usual; BIST does not hold them
   * - updater increment and a saturated count
     - the count stays at 0xFFFF_FFFF

Resets
------

Each reset acts on its own domain and never clears a flop of another domain. No port accepts a transfer while the
logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
     - what the ports see
   * - ``rst_dsp_n``
     - clears the datapath, the taps (tap 11 to 2.0), the trackers, acquisition, the register bank (all registers to
       their reset values), the BIST controller and the collars' control (not their results), and the clk_dsp side of
       the register bridge; after release the clear pass runs
     - samples are ignored, ``sym_*`` are low; ``reg_ack`` does not rise for an access while the DSP domain is in
       reset. An access pending in clk_reg is performed once the DSP domain is out of reset, so a write is done once
   * - ``rst_reg_n``
     - clears the clk_reg side of the register bridge (its request and port state)
     - ``reg_ack`` is low. The DSP side sees the request fall through its synchronizer and abandons an access it has
       not yet performed; an acknowledge already raised completes that earlier access, and the clk_reg side takes a
       new request only once it sees the acknowledge low. A write in flight is done once or not at all
   * - ``rst_tap_n``
     - puts the TAP in Test-Logic-Reset (IR holds IDCODE) and lowers the BIST start, which aborts a running BIST
       through its exit sequence
     - ``tap_tdo_en`` is low; a run started afterwards behaves as after power-up
