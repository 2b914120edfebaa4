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

An access to a free target is acknowledged within 7 clk_reg cycles of the edge that takes ``reg_req``. A read of an
SRAM waits at most C + 4 clk_dsp cycles for its bank, and a read of a tap bank at most 2C + 4 while
``CONTROL.snap_force`` is set (see *Access ordering*). Writes to read-only or unused addresses and writes to
SRAM-backed addresses are acknowledged and have no effect. Reads of unused addresses return zero. No register has a
field above bit 23, so bits 31:24 of ``reg_wdata`` are ignored.

Registers
---------

Addresses are word addresses. Bits outside the listed fields read as zero, and writes to them are ignored. A write to
a configuration register takes effect within four clk_dsp cycles of the access. The reference model applies
configuration from symbol 0, so the testbench writes it before the first sample.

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
     - word a of tap bank t = LANES b + l (0 to 2 LANES - 1), the bank of lane l of branch b (0 a, 1 b), which is
       u_tapbank_a0, u_tapbank_a1, u_tapbank_b0 and u_tapbank_b1 for t = 0 to 3 at LANES = 2

``STATUS.frozen`` is set while the held banks of all three histograms are frozen, and ``STATUS.clear_busy`` while
any histogram runs a clear pass. ``GAIN`` changes with the first symbol binned with the new gains, at most four cycles
after the status bits of the same verdict. Status bits [1] to [5] and [10] to [12] change only at verdicts and when a
BIST run takes the banks, which returns them to zero (*Aldebaran-DIVEQ specification*, section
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
     - the restore goes first, and the read waits for it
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

JTAG and memory BIST
--------------------

Every SRAM is tested at speed by a March C- test that is driven from an IEEE 1149.1 TAP. The TAP (``jtag_tap``, tck)
holds the test settings and a start bit. The BIST controller (``mbist_ctrl``, clk_dsp) takes the settings when it sees
start, takes all banks away from their functional clients, runs the march and hands the banks back. It broadcasts
one operation per cycle to the collars (``mbist_collar``), one per SRAM at its pin edge. Each collar generates the
write data and the expected read data from the address, compares every read and keeps a sticky per-bit fail register and
the first failing address of its bank. The TAP reads a pass or fail flag for every bank and the full result of one
selected bank. The block has B = 10 + 2 (LANES - 2) banks, ten at LANES = 2, since each lane has a tap bank in each
branch.

TAP controller
~~~~~~~~~~~~~~

The TAP controller has the sixteen states of IEEE 1149.1 and a 4-bit instruction register. Test-Logic-Reset selects
IDCODE. The instruction register captures ``0001`` in Capture-IR. Instruction and data registers are updated on the
rising edge of ``tck`` that leaves Update-IR or Update-DR, half a period after the standard's falling edge, which is not
visible at the port.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - instruction
     - code
     - DR length
     - data register
   * - IDCODE
     - ``0001``
     - 32
     - ``0x0D1E0001`` (version 0, part number ``0xD1E0``, manufacturer field 0, bit 0 set)
   * - BIST_CONFIG
     - ``0100``
     - 36 + B (46)
     - test settings (table below)
   * - BIST_RUN
     - ``0101``
     - 1
     - start bit
   * - BIST_STATUS
     - ``0110``
     - 2 + B (12)
     - done, busy and the fail flag of every bank
   * - BIST_RESULT
     - ``0111``
     - 45
     - bank select and the result of the selected bank
   * - BYPASS
     - ``1111`` and every other code
     - 1
     - captures 0

The block has no boundary-scan register, because it has no boundary cells. EXTEST, SAMPLE and PRELOAD are therefore not
implemented, and their usual codes select BYPASS.

Registers are shifted least significant bit first. In the tables, bit 0 is the first bit out on ``tap_tdo`` and the
first bit that is shifted in goes to bit 0. ``tap_tdo`` is launched on the rising edge of ``tck``, with the bit that the
standard drives on the following falling edge, so a tester that samples ``tap_tdo`` on the rising edge of ``tck`` sees
standard behaviour. ``tap_tdo_en`` is high while the TAP is in Shift-IR or Shift-DR, and ``tap_tdo`` is low in every
other state and after a TAP reset.

BIST data registers
~~~~~~~~~~~~~~~~~~~

BIST_CONFIG captures the current settings and loads the shifted value in Update-DR only while start is low. An update
while start is high is ignored. The settings have no reset.

.. list-table:: BIST_CONFIG
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - 9:0
     - ``mask``
     - bank k is tested when bit k is set (bank numbers below)
   * - 10
     - ``reverse``
     - 0 runs the ascending march elements upward, 1 runs them downward (and the descending ones upward)
   * - 17:11
     - ``stride``
     - the address step is 2 × ``stride`` + 1, so 0 gives a linear sweep
   * - 19:18
     - ``pattern``
     - 0 solid, 1 checkerboard, 2 inverse checkerboard, 3 LFSR
   * - 27:20
     - ``seed``
     - LFSR seed
   * - 28
     - ``inject``
     - fault injection on
   * - 32:29
     - ``inject_bank``
     - bank whose writes are corrupted (0 to B - 1)
   * - 37:33
     - ``inject_bit``
     - data bit that is inverted
   * - 45:38
     - ``inject_addr``
     - address at which it is inverted
   * - B + 35:46
     - ``mask``
     - at LANES = 3 and 4, bank k (10 to B - 1) is tested when bit 46 + (k - 10) is set

BIST_RUN captures start and loads it in Update-DR. Writing 1 raises start only while the TAP sees done low. A write of 1
while start is low and done is still high is ignored, and BIST_RUN then reads back 0. Writing 0 lowers start. Start is
reset by ``rst_tap_n`` and in Test-Logic-Reset.

.. list-table:: BIST_STATUS (read only, updates are ignored)
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - 0
     - ``done``
     - the run that start requested has ended, and start is still high
   * - 1
     - ``busy``
     - start is high and done is low
   * - B + 1:2
     - ``bank_fail``
     - bit 2 + k is set when bank k failed, read as 0 while done is low

.. list-table:: BIST_RESULT
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - 3:0
     - ``select``
     - bank (0 to B - 1) whose result the next Capture-DR takes, loaded in Update-DR, no reset
   * - 35:4
     - ``fail_bits``
     - bit 4 + i is set when data bit i read wrong at least once
   * - 43:36
     - ``first_addr``
     - address of the first read that failed
   * - 44
     - ``failed``
     - the bank failed (``first_addr`` is valid)

``fail_bits``, ``first_addr`` and ``failed`` read as 0 while done is low and for a ``select`` above B - 1. To read all
B banks, shift BIST_RESULT B + 1 times with selects 0 to B - 1 (the first capture returns the bank selected before).
A bank that the mask leaves out reads as passed. The results are read while done is high, so they are read before
start is lowered.

Running a test
~~~~~~~~~~~~~~

A test is run as follows:

#. Shift the settings into BIST_CONFIG with start low.
#. Shift 1 into BIST_RUN.
#. Poll BIST_STATUS until ``done`` is 1. ``busy`` is 1 meanwhile.
#. Read ``bank_fail`` and, for each bank of interest, BIST_RESULT.
#. Shift 0 into BIST_RUN and poll BIST_STATUS until ``done`` is 0, before the next run.

Start (tck) and done (clk_dsp) form a four-phase handshake, and each passes through a two-flop synchronizer into the
other domain. The controller takes the settings when it is idle and sees start high. The settings cannot change then,
because BIST_CONFIG loads only while start is low. Done rises when the march has ended and the banks have been handed
back while start is still high, and it falls once the controller sees start low. Lowering start before done aborts the
run. The controller then leaves through the normal exit sequence and returns to idle without raising done. If start is
raised again before that exit has ended, the controller starts the new run as soon as it is idle, so done always belongs
to the run that the current start requested. The results stay in the collars until the next run starts.

March test
~~~~~~~~~~

The test is March C- on the 256 words of every bank whose mask bit is set, one operation per clk_dsp cycle and all
banks in parallel. Element by element, with ``w0`` writing the background word of the address, ``w1`` its inverse,
``r0`` and ``r1`` reading and comparing with the same words:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - element
     - operations
     - direction
     - with ``reverse`` = 1
   * - M0
     - w0
     - ascending
     - descending
   * - M1
     - r0, w1
     - ascending
     - descending
   * - M2
     - r1, w0
     - ascending
     - descending
   * - M3
     - r0, w1
     - descending
     - ascending
   * - M4
     - r1, w0
     - descending
     - ascending
   * - M5
     - r0
     - ascending
     - descending

The two operations of M1 to M4 are done on one address in consecutive cycles before the next address. A run is
10 × 256 = 2560 operations. With step s = 2 × ``stride`` + 1, an ascending sweep visits the addresses 0, s, 2s, ... 255s
modulo 256, and a descending sweep visits the same addresses in the opposite order, starting at 255s modulo 256 and
ending at 0.
Because s is odd, every sweep visits each address once.

The background word of address a depends only on a and the settings, never on the order of the sweep, so descending and
strided sweeps read back exactly what was written:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - ``pattern``
     - background word B(a)
   * - 0 solid
     - ``0x00000000``
   * - 1 checkerboard
     - ``0xAAAAAAAA`` at even a, ``0x55555555`` at odd a
   * - 2 inverse checkerboard
     - ``0x55555555`` at even a, ``0xAAAAAAAA`` at odd a
   * - 3 LFSR
     - the state of a 32-bit Galois LFSR with polynomial ``0x04C11DB7`` that starts at zero and shifts in the eight bits
       of a XOR ``seed``, most significant first

The LFSR word is the entry for the byte a XOR ``seed`` in the table of the most-significant-bit-first CRC-32. Starting
from r = (a XOR ``seed``) × 2\ :sup:`24`, each of eight steps sets r to (2r XOR ``0x04C11DB7``) modulo 2\ :sup:`32` when
bit 31 of r is set and to 2r modulo 2\ :sup:`32` otherwise. For example, ``seed`` 0 gives ``0x04C11DB7`` at address 1
and ``0x690CE0EE`` at address 128. The word is zero at the one address a = ``seed``. The checkerboard is a logical one,
with bits alternating within the word and between consecutive addresses, because the bit scrambling of the macro is not
modelled.

Fault injection makes the test fail in a known way without a faulty SRAM. When ``inject`` is set, every BIST write of
bank ``inject_bank`` to address ``inject_addr`` stores its data with bit ``inject_bit`` inverted. Every read of that
address then fails on that bit, and the first failing address is ``inject_addr``, since no other read fails. With
``inject_bank`` = 3, ``inject_bit`` = 17 and ``inject_addr`` = ``0x5A``, bank 3 reports ``fail_bits`` = ``0x00020000``,
``first_addr`` = ``0x5A`` and ``failed``, and every other tested bank passes. Injection has no effect on a bank that
the mask leaves out or on functional writes.

Results
~~~~~~~

Each collar compares every BIST read with the expected word. A mismatch sets the bits that differ in the bank's 32-bit
fail register, which only collects until it is cleared. The first mismatching read of the run loads its address into
``first_addr`` and sets ``failed``. The bank passes when ``failed`` is 0. The result registers have no reset and are
cleared two cycles after the controller takes the settings of a new run, and at no other time. Neither reset touches
them.

Bank numbers are fixed and are used for the mask, the injection bank, ``bank_fail`` and the result select. Banks 10
and 11 exist at LANES = 3 and 4, and banks 12 and 13 at LANES = 4.

.. list-table::
   :header-rows: 1
   :widths: 8 17 8 17 8 17 8 17

   * - bank
     - instance
     - bank
     - instance
     - bank
     - instance
     - bank
     - instance
   * - 0
     - ``u_tapbank_a0``
     - 4
     - ``u_hist_s0``
     - 8
     - ``u_hist_b1``
     - 12
     - ``u_tapbank_a3``
   * - 1
     - ``u_tapbank_a1``
     - 5
     - ``u_tapbank_b0``
     - 9
     - ``u_hist_s1``
     - 13
     - ``u_tapbank_b3``
   * - 2
     - ``u_hist_a0``
     - 6
     - ``u_tapbank_b1``
     - 10
     - ``u_tapbank_a2``
     -
     -
   * - 3
     - ``u_hist_a1``
     - 7
     - ``u_hist_b0``
     - 11
     - ``u_tapbank_b2``
     -
     -

Entry, exit and run length
~~~~~~~~~~~~~~~~~~~~~~~~~~

A run holds every bank, whatever the mask. The SRAM forbids any operation in the cycle before and the cycle after
A_BIST_EN changes, so entry and exit keep both enables low around the change. We count clk_dsp edges from edge 0, at
which the controller takes the settings. An operation in the controller's broadcast register after edge n is in the
collar's register after edge n + 1 and is performed by the SRAM at edge n + 2.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - event
   * - 0
     - settings taken, ``bist_hold`` rises, result clear sent
   * - 2
     - result registers cleared
   * - 16
     - A_BIST_EN raised in the controller (at the SRAM pins after edge 17)
   * - 18
     - first operation in the controller, performed at edge 20
   * - 2577
     - last operation in the controller, performed at edge 2579, compared at edge 2581
   * - 2579
     - A_BIST_EN lowered in the controller (at the SRAM pins after edge 2580)
   * - 2581
     - ``bist_hold`` falls, ``bist_end`` is high for one cycle, done rises

So a full run takes 2581 clk_dsp cycles (18.77 us at 137.5 MHz) from the edge that takes the settings to the edge that
raises done. The controller sees start two or three clk_dsp edges after start rises, and the TAP sees done two or three
``tck`` edges after it rises. When the controller sees start low at edge x of the entry or the march, the operation in
its broadcast register after edge x is the last, A_BIST_EN is lowered at edge x + 2, and ``bist_hold`` falls with a
``bist_end`` pulse at edge x + 4. These edges were measured in a unit simulation of the RTL with an entry drain of eight cycles, and moved by the
eight cycles that the drain was then lengthened.

``bist_hold`` tells the functional clients (histogram units and tap-bank controllers) to start no new operation. A
request that a client presents before edge t is registered by the collar at edge t and performed at edge t + 1. Requests
registered at edges 1 to 15 are performed normally, so a client has fifteen cycles to finish what it started, which
covers a snapshot or restore of C = 12 cycles that began just before ``bist_hold`` rose. No request may be registered
at edge 16, because the SRAM would perform it at edge 17, the cycle before A_BIST_EN changes. The collar drops every
request registered from edge 17 up to the edge at which ``bist_hold`` falls, as a safeguard, and performs
every request registered after that, so a client may present a request as soon as it sees ``bist_hold`` low. Register
reads of a held bank are answered by the register bank. ``bist_end`` tells the clients that the SRAM contents are lost,
so the histograms are cleared and the tap-bank slot valid bits drop.

Resets
~~~~~~

``rst_tap_n`` resets the TAP to Test-Logic-Reset, selects IDCODE and lowers start and the TAP's copy of done. Five
``tck`` cycles with ``tap_tms`` high do the same except for the synchronized done. A run in progress then aborts cleanly
and the next run passes. BIST_CONFIG and the BIST_RESULT select keep their values.

``rst_dsp_n`` resets the controller and the collars except their result registers. During a run, the collars take
A_BIST_EN low one or two edges later and keep the SRAM idle around the change. ``bist_hold`` falls at once without a
``bist_end`` pulse, because the clients are in reset too. If start is still high when the reset ends, the controller
takes the settings again once the TAP has seen done low, runs the test from the start, and done rises at the end of
that run. The TAP sees done fall and reports it back after three ``tck`` edges, so ``tck`` must run for the restart,
and the old results stay readable for as long as the TAP still shows done.

Each synchronizer is reset only by the reset of its own clock domain, so neither reset clears a flop of the other
domain.

SRAM collar
~~~~~~~~~~~

The functional client of a bank works through the bank's collar. The collar registers the request, and this register
is the SRAM's input stage. The SRAM output goes straight into the collar's read register, which loads on the edge after
every read, functional or BIST.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - function
   * - ``f_men``
     - in
     - request, performed by the SRAM at edge t + 1 when it is presented before edge t
   * - ``f_wen``, ``f_ren``
     - in
     - write and read (both high is a write-through, which also returns the written word)
   * - ``f_addr[7:0]``
     - in
     - word address
   * - ``f_din[31:0]``
     - in
     - write data
   * - ``f_rdata[31:0]``
     - out
     - data of a read presented before edge t, valid after edge t + 2 and held until the next read

``f_wen``, ``f_ren``, ``f_addr`` and ``f_din`` are taken only when ``f_men`` is high. After a run, ``f_rdata`` holds
BIST data until the next functional read.

Integration
~~~~~~~~~~~

The top instantiates one ``jtag_tap``, one ``mbist_ctrl`` and B ``mbist_collar``, each collar named after its bank
(``u_tapbank_a0`` and so on) with parameter ``BANK`` set to its number. All three modules take B as parameter ``BANKS``
(default 10). Every collar contains its SRAM as ``u_sram`` (``sram_256x32``), whose macro is ``u_macro``, so the macro
of bank 0 is ``u_tapbank_a0.u_sram.u_macro``. ``scan_en`` is the top port and reaches the clock gates only. The TDO pad
stage of the chip retimes ``tap_tdo`` and ``tap_tdo_en`` to the falling edge of ``tck``, as IEEE 1149.1 requires.

.. list-table:: ``jtag_tap``
   :header-rows: 1
   :widths: 22 8 22 48

   * - port
     - dir
     - clock
     - connection
   * - ``tck``
     - in
     -
     - top port ``tck``
   * - ``rst_n``
     - in
     - tck
     - ``reset_sync`` on ``tck`` from ``rst_tap_n`` and ``test_mode``
   * - ``scan_en``
     - in
     - static
     - top port ``scan_en``
   * - ``tms``, ``tdi``
     - in
     - tck
     - top ports ``tap_tms``, ``tap_tdi``
   * - ``tdo``, ``tdo_en``
     - out
     - tck
     - top ports ``tap_tdo``, ``tap_tdo_en``
   * - ``bist_start``
     - out
     - tck
     - ``mbist_ctrl.start``
   * - ``bist_done``
     - in
     - clk_dsp, synchronized inside
     - ``mbist_ctrl.done``
   * - ``bist_config[B+35:0]``
     - out
     - tck, held
     - ``mbist_ctrl.settings``
   * - ``result_sel[3:0]``
     - out
     - tck, held
     - ``result_sel`` of every collar
   * - ``bank_fail[B-1:0]``
     - in
     - clk_dsp, qualified by done
     - bit k from ``bist_fail`` of bank k
   * - ``result[40:0]``
     - in
     - clk_dsp, qualified by done
     - OR of the ends of the result chains

.. list-table:: ``mbist_ctrl``
   :header-rows: 1
   :widths: 22 8 22 48

   * - port
     - dir
     - clock
     - connection
   * - ``clk``
     - in
     -
     - ``clk_dsp``
   * - ``rst_n``
     - in
     - clk_dsp
     - the clk_dsp reset from ``reset_sync``
   * - ``scan_en``
     - in
     - static
     - top port ``scan_en``
   * - ``start``
     - in
     - tck, synchronized inside
     - ``jtag_tap.bist_start``
   * - ``settings[B+35:0]``
     - in
     - tck, held, qualified by start
     - ``jtag_tap.bist_config``
   * - ``done``
     - out
     - clk_dsp
     - ``jtag_tap.bist_done``
   * - ``bist_hold``
     - out
     - clk_dsp
     - every histogram unit and tap-bank controller
   * - ``bist_end``
     - out
     - clk_dsp
     - the same clients
   * - ``bist_bus[B+32:0]``
     - out
     - clk_dsp
     - ``bist_bus`` of every collar

.. list-table:: ``mbist_collar #(.BANK(k))``
   :header-rows: 1
   :widths: 22 8 22 48

   * - port
     - dir
     - clock
     - connection
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - clk_dsp
     - as for ``mbist_ctrl``
   * - ``f_men``, ``f_wen``, ``f_ren``
     - in
     - clk_dsp
     - functional client
   * - ``f_addr[7:0]``, ``f_din[31:0]``
     - in
     - clk_dsp
     - functional client
   * - ``f_rdata[31:0]``
     - out
     - clk_dsp
     - functional client
   * - ``bist_bus[B+32:0]``
     - in
     - clk_dsp
     - ``mbist_ctrl.bist_bus``
   * - ``result_sel[3:0]``
     - in
     - tck
     - ``jtag_tap.result_sel``
   * - ``result_in[40:0]``
     - in
     - clk_dsp, combinational
     - ``result_out`` of the previous collar in the chain, 0 for the first
   * - ``result_out[40:0]``
     - out
     - clk_dsp, combinational
     - ``result_in`` of the next collar, or the chain end
   * - ``bist_fail``
     - out
     - clk_dsp
     - ``jtag_tap.bank_fail[k]``

``result_out`` is ``result_in`` ORed with {``failed``, ``first_addr``, ``fail_bits``} of the collar when ``result_sel``
equals its bank, so the collars can be chained in any order. We suggest one chain along each SRAM row (banks 0 to 4 and
5 to 9, with the added tap banks of branch a and of branch b at their ends) and an OR of the two chain ends at the TAP.

``bist_bus`` is connected as a whole. Its bits 13:0 change during a run and are registered again in every collar. Bits
B + 32:14 hold the run's settings, which change only at edge 0 of a run, eighteen cycles before the first operation.

.. list-table:: ``bist_bus``
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - 0
     - ``bist_en``
     - A_BIST_EN request
   * - 1
     - ``read``
     - read operation
   * - 2
     - ``write``
     - write operation
   * - 10:3
     - ``addr``
     - operation address
   * - 11
     - ``invert``
     - the operation uses the inverse of the background word
   * - 12
     - ``inject``
     - this write goes to ``inject_addr``
   * - 13
     - ``clear``
     - clear the result registers
   * - 23:14
     - ``mask``
     - tested banks 0 to 9
   * - 25:24
     - ``pattern``
     - data pattern
   * - 33:26
     - ``seed``
     - LFSR seed
   * - 37:34
     - ``inject_bank``
     - bank that applies ``inject``
   * - 42:38
     - ``inject_bit``
     - injection bit
   * - B + 32:43
     - ``mask``
     - tested banks 10 to B - 1, at LANES = 3 and 4

Crossings are few. ``bist_start`` and ``bist_done`` each go through ``sync_2ff`` reset by the destination domain. The
settings reach clk_dsp flops only through a load enable that follows the synchronized start. The results and the bank
fail flags reach ``tck`` flops only through a select that follows the synchronized done, and they do not change while
done is high. ``result_sel`` reaches no clk_dsp flop.

``sram_256x32`` carries an assertion of the SRAM's A_BIST_EN rule. It holds A_MEN and A_BIST_MEN low at the edge that
first samples a new A_BIST_EN and at the edges before and after it. Synthesis must read the RTL with assertions ignored
(``read_slang --ignore-assertions``), because Yosys otherwise keeps the assertion with flops for its past values.
