Aldebaran-DIVEQ specification
=============================

Aldebaran-DIVEQ is the equalizer of a space-diversity microwave modem. Two antennas give two branches of T/2-spaced
10-bit I/Q samples. Each branch is equalized by a 24-tap complex FIR whose taps adapt blindly by radius-directed error
(RDE), so the equalizer converges before the carrier phase is known. Once the radius histograms show settled rings, a
decision-directed phase tracker per branch derotates its branch, and the two derotated branches are summed into one
1024-QAM symbol stream for the demapper. The block is one flat level, top module ``diveq``, in IHP SG13G2 at 137.5 MHz,
with ten RM_IHPSG13_1P_256x32_c2_bm_bist SRAMs.

What is seen at the ports and registers is in *Aldebaran-DIVEQ interface*. This document gives the arithmetic, the
timing of every state change in symbols, and the physical plan. The reference model (``model/diveq_model.py``)
implements the sections *Datapath arithmetic* and *Acquisition* exactly, and the RTL must match it bit for bit.

Sizing and rates
----------------

``LANES`` is the number of complex multiply-accumulate lanes per branch, and a symbol takes C = 24 / LANES cycles of
clk_dsp. The block is built at ``LANES`` = 2, so C = 12 and the symbol rate is 137.5 / 12 = 11.46 MBd. The RTL also
elaborates at 3 and 4 (C = 8 and 6) with one more tap-bank SRAM per branch for each lane. Only ``LANES`` = 2 is
placed, and at 3 and 4 the RTL is simulated against the model but not laid out.

.. list-table::
   :header-rows: 1

   * - quantity
     - formula
     - ``LANES`` = 2
   * - cycles per symbol C
     - 24 / LANES
     - 12
   * - cycles between samples
     - C / 2
     - 6
   * - update delay D\ :sub:`u` (symbols)
     - 3 for LANES = 2, 4 for LANES = 3 or 4
     - 3
   * - delay-line depth
     - 24 + 2 D\ :sub:`u`
     - 30
   * - latency L (cycles)
     - C + 10
     - 22
   * - verdict delay V (symbols)
     - 64
     - 64
   * - first window start S\ :sub:`0` (symbols)
     - 64
     - 64

Datapath arithmetic
-------------------

All values are two's complement integers. ``>>`` is an arithmetic shift (rounding toward minus infinity).
rnd(v, s) = (v + 2\ :sup:`s-1`) >> s. satN(v) clamps v to [-2\ :sup:`N-1`, 2\ :sup:`N-1` - 1]. A complex product
a ⊗ b is (a\ :sub:`i` b\ :sub:`i` - a\ :sub:`q` b\ :sub:`q`) + j (a\ :sub:`i` b\ :sub:`q` + a\ :sub:`q` b\ :sub:`i`),
computed without loss.

Symbols and samples
~~~~~~~~~~~~~~~~~~~

Accepted samples of branch b (a or b) are numbered x\ :sub:`b`\ (m), m = 0, 1, 2, ... from the reset. Symbol n is
made from the window of samples 2n and 2n + 1, and x\ :sub:`b`\ (m) = 0 for m < 0. Symbol numbering starts again at 0
after a reset. Sample numbering continues across a cadence restart (see *Cadence*).

FIR
~~~

Each branch holds 24 complex taps w\ :sub:`k`, k = 0 to 23, with 24-bit real and imaginary parts. The coefficient
c\ :sub:`k` is the upper 16 bits of each part (c = w >> 8), read as Q3.13, so 8192 is 1.0. The lower 8 bits are guard
bits for the update. For symbol n,

    acc\ :sub:`b`\ (n) = Σ\ :sub:`k=0..23` c\ :sub:`k`\ (n) ⊗ x\ :sub:`b`\ (2n + 1 - k)

    y\ :sub:`b`\ (n) = sat14(rnd(acc\ :sub:`b`\ (n), 13))    (each part)

where c\ :sub:`k`\ (n) are the coefficients that the FIR uses for symbol n (section *Tap timing*). After a cadence
restart, x(2n + 1 - k) counts back from the second sample of symbol n's window, and the samples of a dropped window
stay in the delay line. Lane l holds taps
l C to l C + C - 1. The sum over 24 taps is exact, so the split into lanes does not change the result. After reset
every tap is zero except the real part of tap 11 in both branches, which is 16384 << 8 (a coefficient of 2.0). With
balanced branches the front end therefore delivers the constellation at a spacing of 16 (outer level 248), so a corner
point stays within 10 bits at any carrier phase, and the two branches add up to the spacing of 64 at the slicer.

Sine table and rotator
~~~~~~~~~~~~~~~~~~~~~~

The quarter-wave table has 257 entries S[i] = floor(16383 sin(π i / 512) + 0.5), i = 0 to 256 (so S[0] = 0 and
S[256] = 16383). For a 10-bit phase address a with quadrant q = a[9:8] and index i = a[7:0],

    sin(a) = S[i], S[256 - i], -S[i], -S[256 - i]   for q = 0, 1, 2, 3

    cos(a) = sin((a + 256) mod 1024)

Branch b is derotated with the address a\ :sub:`b`\ (n) = θ\ :sub:`b`\ (n)[23:14] of its 24-bit NCO phase:

    r\ :sub:`i` = sat14(rnd(y\ :sub:`i` cos + y\ :sub:`q` sin, 14))

    r\ :sub:`q` = sat14(rnd(y\ :sub:`q` cos - y\ :sub:`i` sin, 14))

Combiner and slicer
~~~~~~~~~~~~~~~~~~~

    z(n) = sat12(r\ :sub:`a`\ (n) + r\ :sub:`b`\ (n))    (each part)

z(n) is the symbol at ``sym_i`` and ``sym_q``. The 1024-QAM points lie at odd multiples of 32 from -992 to 992 in each
part, and the slicer gives the nearest one:

    d = min(992, max(-992, ((z >> 6) << 6) + 32))    (each part)

Phase trackers
~~~~~~~~~~~~~~

Each branch compares its own derotated output with the combined decision:

    p\ :sub:`b`\ (n) = sat16(rnd(r\ :sub:`b,q` d\ :sub:`i` - r\ :sub:`b,i` d\ :sub:`q`, 10))

The loop filter is proportional and integral, with the shifts kp and ki from the ``LOOP`` register. Both the frequency
word f and the phase θ are 24 bits and wrap. When the tracker of branch b is running for symbol n,

    f\ :sub:`b`\ (n + 1) = f\ :sub:`b`\ (n) + (p\ :sub:`b`\ (n) << ki)

    θ\ :sub:`b`\ (n + 2) = θ\ :sub:`b`\ (n + 1) + f\ :sub:`b`\ (n + 1) + (p\ :sub:`b`\ (n) << kp)

and when it is held, f\ :sub:`b`\ (n + 1) = f\ :sub:`b`\ (n) and θ\ :sub:`b`\ (n + 2) = θ\ :sub:`b`\ (n + 1). So a
decision on symbol n corrects the rotation of symbol n + 2 and later, at every ``LANES``. After reset
θ(0) = θ(1) = f(0) = 0. A tracker runs for symbol n when the trackers are released at symbol n (section *Acquisition*)
or ``CONTROL.track_force`` is set.

Radius-directed error
~~~~~~~~~~~~~~~~~~~~~

The rings of 1024-QAM have squared radii 1024 u, where u = a\ :sup:`2` + b\ :sup:`2` for odd a and b from 1 to 31.
There are 109 distinct values of u, from 2 to 1922. For each symbol,

    ρ(n) = z\ :sub:`i`\ :sup:`2` + z\ :sub:`q`\ :sup:`2`

    R(n) = 1024 u*, where u* is the ring value that minimises \|ρ - 1024 u\| (on a tie, the smaller u)

    e(n) = sat16(rnd(z(n) (R(n) - ρ(n)), 10))    (each part)

The error is turned back into the frame of branch b with the same table values that derotated that branch's symbol n:

    e\ :sub:`b,i` = sat16(rnd(e\ :sub:`i` cos - e\ :sub:`q` sin, 14))

    e\ :sub:`b,q` = sat16(rnd(e\ :sub:`q` cos + e\ :sub:`i` sin, 14))

Tap update
~~~~~~~~~~

The update lane of each branch updates the C taps of lane g = n mod LANES with the error of symbol n, so every tap is
updated once every ``LANES`` symbols. With mu = max(8, ``LOOP.mu_shift``),

    Δ\ :sub:`k` = rnd(e\ :sub:`b`\ (n) ⊗ conj(x\ :sub:`b`\ (2n + 1 - k)), mu)    (each part)

    w\ :sub:`k` ← sat24(w\ :sub:`k` + Δ\ :sub:`k`)    for k = g C to g C + C - 1

No update is made while ``CONTROL.adapt_en`` is clear. A write of ``LOOP.mu_shift`` during an update may take effect
from any tap of that update.

Tap timing
~~~~~~~~~~

The update made with the error of symbol n is first used by the FIR for symbol n + D\ :sub:`u`. Written as taps per
symbol, W(m) = W(m - 1) plus the update of symbol m - D\ :sub:`u`, and W(m) = W(0) for m < D\ :sub:`u`. In hardware the
update lane forms the sum for tap j of the lane in cycle j + 5 of slot m - 1 (slot n is the C cycles in which the MAC
of symbol n runs, while the samples of the next window arrive). At C = 12 and 8 the sum is registered once, for timing,
and written in cycle j + 6. At C = 6 that cycle is cycle j of slot m, so the sum is written in cycle j + 5. Either way
the write comes after the FIR lane has read the tap for symbol m - 1 and before it reads it for symbol m. The delay
line therefore needs 24 + 2 D\ :sub:`u` entries, because the last update for symbol n still reads x(2n - 22) while
samples up to 2n + 2 D\ :sub:`u` + 1 have arrived.

A restore of branch b at symbol m replaces W\ :sub:`b`\ (m) with the stored coefficients (guard bits zero) and drops
the update that would have been made on the way into m. The tap banks are read in slot m - 1 and each tap is loaded in
the cycle in which the update would have written it. Updates of symbol m - D\ :sub:`u` + 1 and later are made as
usual. A snapshot of branch b at symbol m stores the coefficients of W\ :sub:`b`\ (m), one tap a cycle while the FIR
reads it.

Cadence
~~~~~~~

The front end presents one sample pair every C/2 cycles. The first ``smp_valid`` after reset starts the cadence. A
valid that arrives earlier or later than C/2 cycles after the previous one sets ``STATUS.cadence_error`` (sticky) and
becomes the first sample of a new symbol window. The incomplete window is dropped, and so is every symbol whose slot started within the
last C + 3 cycles, together with the updates of every symbol in flight, so the latency of the following symbols stays
L. Symbol numbers keep counting across the dropped symbols. The reference model does not
cover a restart. The bench checks the status bit, the continued output rate and the latency after it.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Symbol n appears on ``sym_i`` and ``sym_q`` with ``sym_valid`` high exactly L = C + 10 cycles after the rising edge at
which sample 2n + 1 was presented. The stages are the input register (1), the MAC (C + 3, with the operand register
after the tap and sample select and a two-stage multiplier), the lane sum (1), the rotator (3), the combiner with the
slicer (1) and the output register (1). The requirement allows C + 12. At full rate one symbol leaves every C cycles.

Acquisition
-----------

Histograms
~~~~~~~~~~

Three histograms of 256 bins count squared radii, one for each branch and one for the sum, each in a ping-pong pair of
SRAMs. The sum histogram bins ρ(n) as h\ :sub:`s` = min(255, ρ >> 12). Bin j then holds u from 4j to 4j + 4, so each
ring u = 8m + 2 falls in the middle of an even bin 2m, and the odd bins lie between rings. A branch's output has its own
scale, so its squared radius ρ\ :sub:`b` = r\ :sub:`b,i`\ :sup:`2` + r\ :sub:`b,q`\ :sup:`2` is scaled by the branch
gain g\ :sub:`b` (Q4.8) before binning:

    h\ :sub:`b` = min(255, (ρ\ :sub:`b` g\ :sub:`b`) >> 20)

Windows
~~~~~~~

A window is 2\ :sup:`k` consecutive symbols, k = ``WINDOW.k`` (10 to 16). A new ``WINDOW.k`` applies from the next
window. After a reset or a BIST run, the clear pass
writes zero to all six histogram banks (256 cycles), and window 0 starts with symbol S\ :sub:`0` = 64 counted from the
end of the reset or the run: symbol 64 after a reset, and after a BIST run the 65th symbol that reaches acquisition
after the run. When a BIST run takes the banks, acquisition returns to its reset state (trackers held, ``sym_lock``
low, gains 1024, the verdict status bits, ``ERROR_MEAN``, ``WINDOWS`` and the slot pointers and valid bits cleared),
and no symbol is counted until the run has ended. Symbols reach the histograms at least C/2 = 6 cycles apart. Window w then covers symbols S\ :sub:`0` + w 2\ :sup:`k` to
S\ :sub:`0` + (w + 1) 2\ :sup:`k` - 1. Each symbol of a window adds one to its bin in the active bank of each histogram
(32-bit counts that saturate). At the end of the window the banks swap. The frozen bank is read once by its ring monitor
and then cleared in a pass of 256 writes.

Over the same symbols the block sums ρ (Σ\ :sub:`s`), ρ\ :sub:`a` (Σ\ :sub:`a`), ρ\ :sub:`b` (Σ\ :sub:`b`) and the
slicer error \|z\ :sub:`i` - d\ :sub:`i`\| + \|z\ :sub:`q` - d\ :sub:`q`\| (Σ\ :sub:`e`).

Verdicts
~~~~~~~~

Let E\ :sub:`w` = S\ :sub:`0` + (w + 1) 2\ :sup:`k` be the first symbol after window w. Everything decided from window
w takes effect at symbol E\ :sub:`w` + V, V = 64, and holds until the next verdict. V covers the ring monitor's 256
reads with room for register accesses, at every ``LANES``. A write of ``WINDOW.ring_bins``, ``WINDOW.ring_thr`` or
``LOCK`` made before a swap applies to the verdict of the window that the swap ends. One made between that swap and the
verdict may or may not apply to it, and a write of ``LOCK.fade_shift`` there may apply to one branch's fade test and not
to the other's.

- Ring monitor of histogram h: with N = ``WINDOW.ring_bins`` (0 means 256), on = the sum of the even bins below N and
  total = the sum of all bins below N. The histogram is settled when total > 0 and 256 on ≥ ``WINDOW.ring_thr`` total.
- Gains: g\ :sub:`b` = min(4095, floor(256 Σ\ :sub:`s` / Σ\ :sub:`b`)), and 4095 when Σ\ :sub:`b` = 0. From symbol
  E\ :sub:`w` + V on, branch bins use the new gains. Before the first verdict g\ :sub:`b` = 1024 (4.0, the gain of a
  branch that carries half the amplitude).
- Release: at the first verdict whose sum histogram is settled, both trackers are released together, from symbol
  E\ :sub:`w` + V. They stay released until the next reset or BIST run. A weak branch must not hold back lock, and a
  tracker released alone would turn its branch against the other.
- Slicer error: the window passes when Σ\ :sub:`e` >> k is below ``LOCK.err_thr``.
- Lock: ``sym_lock`` is high for symbols from E\ :sub:`w` + V to the next verdict when the trackers are released, the
  sum histogram of window w is settled and window w passes on slicer error. Radius alone ignores phase, so the slicer
  error keeps ``sym_lock`` low while a carrier still rotates.
- Fade: branch b has faded in window w (w ≥ 1) when Σ\ :sub:`b`\ (w) << ``LOCK.fade_shift`` < Σ\ :sub:`b`\ (w - 1),
  a fall of more than 3 dB for each step of the shift.
- Restore: when branch b has faded and ``CONTROL.restore_en`` is set, its taps are restored from its most recently
  stored valid slot at symbol E\ :sub:`w` + V. With no valid slot nothing is restored.
- Snapshot: when ``CONTROL.snap_en`` is set, the sum histogram of window w is settled and branch b has not faded, the
  taps of branch b are stored at symbol E\ :sub:`w` + V in the branch's next slot (slots 0 to 15 in turn), and the
  slot's valid bit is set. The sum histogram gates snapshots, because with complementary channels a branch alone can
  show no rings while the sum is perfect.
- Branch status: the branch ring monitors give ``STATUS.a_settled`` and ``STATUS.b_settled`` only.

The fade, restore and snapshot rules apply to each branch separately. Trackers released by a verdict count as
released for that same verdict, so ``sym_lock`` can rise at the verdict that releases them. ``GAIN``, ``ERROR_MEAN``,
``WINDOWS`` and the status bits change at symbol E\ :sub:`w` + V, and ``WINDOWS`` counts the verdicts made. A verdict
takes effect with a symbol, so while no samples arrive no verdict is made. The window sums are exact: Σ\ :sub:`s` needs
24 + k bits, Σ\ :sub:`a` and Σ\ :sub:`b` 28 + k bits and Σ\ :sub:`e` 12 + k bits, because ρ reaches 2\ :sup:`23`,
ρ\ :sub:`b` 2\ :sup:`27` and the slicer error of one symbol 2,112.

Each branch has its own slot pointer, zero after reset and after a BIST run, advanced by one with every snapshot of that
branch (from 15 back to 0). Its most recently stored valid slot is the one before the pointer.

``CONTROL.snap_force`` stores W(n) of both branches at every symbol n, whether or not ``snap_en`` is set, and a snapshot
that a verdict makes at the same symbol is the same one. It serves the power virus. A branch restored at symbol m stores
no snapshot at symbol m - 1, because the restore reads its tap banks in that slot, and the restore takes the slot stored
last before it. ``CONTROL.track_force`` makes both trackers run but does not release them, so it sets neither
``STATUS.released`` nor ``sym_lock``.

Pause
~~~~~

``CONTROL.pause`` is sampled at each swap, so a pause set and cleared between two swaps has no effect. It takes
effect at the next swap. The bank frozen by that swap is read by its monitor, and then its
clear is held and ``STATUS.frozen`` is set, so software can read one complete window. When the active bank completes its
window while the clear is still held, its counts stop at 2\ :sup:`k` symbols, no symbol is counted, and the swap and the
verdict wait. When pause falls, the held bank is cleared first, and the waiting swap is made at the next symbol
boundary after that clear, which starts the next window. The reference model does not cover pause.

Memories
--------

Each SRAM has one port and one collar. Its users and their order of priority are:

.. list-table::
   :header-rows: 1

   * - bank
     - users, highest priority first
   * - tap bank (u_tapbank_a0 to u_tapbank_b1, and to u_tapbank_b3 at LANES = 4)
     - BIST; restore reads; register reads; snapshot writes
   * - active histogram bank
     - BIST; the updater (read, capture, add, write: five cycles, fewer than C)
   * - frozen histogram bank
     - BIST; register reads; the ring monitor's reads; the clear pass

A tap-bank word is one coefficient pair {Q[15:0], I[15:0]} at address {slot[3:0], tap[3:0]}, where tap is the index
within the lane (0 to C - 1). A snapshot takes C cycles. A register read of a tap bank is served only between
snapshots. If a read is waiting at a symbol boundary where a snapshot would start, the read is served and the snapshot
starts at the next symbol boundary. A read waiting on either bank of a
branch moves the snapshot of the whole branch, so both lanes always store the taps of one symbol. At such a boundary
a snapshot of ``CONTROL.snap_force`` is skipped, and a snapshot of a verdict moves to the next boundary. A restore is never delayed, and a
read waits for it. A register read of a frozen histogram bank is served before the next step of the monitor or the
clear pass. Histogram reads of the register map always address the frozen bank. Slot valid bits are flops, cleared by
reset and by a BIST run, and an invalid slot is never restored.

The SRAMs power up, leave BIST and leave scan with arbitrary contents, so the clear pass runs after every reset and
every BIST run, and the trackers stay held until window 0 has been judged.

A request is registered in the collar, the SRAM performs it on the next edge, and the collar captures A_DOUT on the
edge after that, so A_DOUT goes straight into a flop at the SRAM. Memory BIST is in *Aldebaran-DIVEQ interface*,
section *JTAG and memory BIST*.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - contents
   * - clk_dsp
     - 7.2727 ns (137.5 MHz)
     - datapath, SRAMs and collars, register bank, BIST controller
   * - clk_reg
     - 20 ns (50 MHz)
     - register bridge, port side
   * - tck
     - 50 ns (20 MHz)
     - JTAG TAP and its data registers

The three clocks are asynchronous. Each domain has its own reset (``rst_dsp_n``, ``rst_reg_n``, ``rst_tap_n``),
asserted asynchronously and released through ``reset_sync`` after two edges of its own clock. In test mode the reset
synchronizers are bypassed. A synchronizer's flops are reset only by their own domain's reset. Each reset clears its own
request, acknowledge, start or done flop, and that fall reaches the other domain through ``sync_2ff``. A far-domain
reset never clears a running domain's flops, because a clear inside a setup window would reach the logic behind the
synchronizer unsynchronized.

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one clk_dsp period with
``set_false_path -hold``. The crossings are the register request and acknowledge, the BIST start and done, the
held data behind them (address, write enable, write data, read data, BIST settings and results) and the DSP reset state
seen by the register port.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
     - purpose
   * - func
     - 7.2727, 20 and 50 ns
     - ``test_mode`` 0, ``scan_en`` 0
     - normal operation, BIST logic timed at speed too
   * - shift
     - every clock 40 ns
     - ``test_mode`` 1, ``scan_en`` 1
     - scan shift
   * - mbist
     - as func
     - as func, SRAM A_BIST_EN 1
     - memory BIST at 137.5 MHz

Scan
~~~~

Full scan uses eight chains, each within one clock domain, so that no lockup latch is needed: chains 0 to 5 hold the
clk_dsp flops, chain 6 the clk_reg flops and chain 7 the tck flops. Every register group with a load enable has a
``clock_gate`` (sg13g2_slgcp_1), which is open while ``scan_en`` is high.

The spare flops are the one exception to full scan. Each of the 96 spare-cell clusters (see *Spare cells*) holds one
sg13g2_sdfrbp_1 whose D, SCD and SCE are tied low and whose RESET_B is tied high, so it is on no chain and loads 0 at
every clk_dsp edge. Its clock pin is an ordinary clk_dsp sink. An ECO that gives a spare flop a function must link it
into a clk_dsp chain through its SCD, SCE and Q in the same metal change, or record it as a flop without scan.

Physical plan
-------------

Outline
~~~~~~~

We count utilization as standard cells plus macros over the core area. The ten SRAMs take 10 x 49,489 = 494,900 um2.
The logic was estimated at about 8,600 flops (64 um2 each once they are scan flops) and 26,000 other cells (about
11 um2), about 0.84 mm2, and the clock tree and repair add about 15%, so 0.97 mm2. At 52% the core is
(0.495 + 0.97) / 0.52 = 2.8 mm2, and at 2.2:1 that is about 2,490 by 1,130 um.

The outline was fixed at RTL freeze from the placed design of run 09. It holds 1,755,829 um2 of standard cells (scan
flops and placement repair included) and 494,885 um2 of SRAMs, 2,250,714 um2 in all, so the core needs 4,328,296 um2
at 52%. With ring margins of 20.16 um (42 sites) east and west and 22.68 um (6 rows) north and south, the core is
3,115.68 by 1,391.04 um (6,491 sites by 368 rows, 51.9%) and the die 3,156.00 by 1,436.40 um (4,533,278 um2,
2.197:1). The estimate above was low because the logic came out at about 92,000 cells, not 34,000 (runs 01 and 08).

SRAM rows and channels
~~~~~~~~~~~~~~~~~~~~~~

Five SRAMs stand along the north edge of the core and five along the south edge, flush with the core edge, with their
pins facing the middle: the north row in R0 and the south row in MX. A row of five SRAMs 416.64 um wide takes 2,083 um,
which leaves four channels of about 60 um and two ends for the rest of the width. The tap banks are at the west of each
row, next to their lanes, and the histogram banks at the east:

.. list-table::
   :header-rows: 1

   * - row
     - west to east
   * - north (R0)
     - u_tapbank_a0, u_tapbank_a1, u_hist_a0, u_hist_a1, u_hist_s0
   * - south (MX)
     - u_tapbank_b0, u_tapbank_b1, u_hist_b0, u_hist_b1, u_hist_s1

The middle band, the core height less two 118.78 um rows, holds the logic. Branch a fills its upper half and branch b
its lower half, each laid out west to east as sample inputs, delay line, FIR lanes with their tap registers and update
lane, and rotator. The combiner, slicer, radius error and sum histogram logic sit at the east end on the centre line,
next to the east output pins. The register bridge, register bank, TAP and BIST controller sit under the north row,
behind the channels that carry the north ports. Each collar sits against its SRAM's pin edge.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - west, middle band
     - ``smp_*``
     - 41
   * - east, middle band
     - ``sym_*``
     - 26
   * - north, in the channels between SRAMs
     - ``reg_*``, ``clk_reg``, ``rst_reg_n``, ``tap_*``, ``tck``, ``rst_tap_n``
     - 87
   * - south, in the channels between SRAMs
     - ``clk_dsp``, ``rst_dsp_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 20

The 87 north pins share four channels of about 60 um, about 22 a channel. The ``clk_dsp`` pin sits in the south
channel between u_tapbank_b1 and u_hist_b0, because the middle of the south edge lies over u_hist_b0.

Clock tree
~~~~~~~~~~

The clk_dsp tree starts at its pin and has its root at the centre of the logic band. The longest path from the pin to
a far corner is about 2.4 mm. The budget is 1.4 ns for the trunk (large buffers every 300 to 400 um on Metal5), 0.6 ns
for the leaves (clusters of at most 8, the IHP fanout limit) and 0.4 ns for the clock gate, which leaves 0.6 ns of the
3.0 ns insertion limit. Skew must stay under 0.6 ns over the registers and the SRAM clock pins.

Spare cells
~~~~~~~~~~~

The block carries 960 spare cells as a reserve for metal-only ECOs. They serve no function of the design and are not
there to fill area. A fault found after tape-out can be fixed by rewiring some of them on the metal layers alone, with
every base layer unchanged (*Aldebaran-DIVEQ integration notes*, section *Metal-only ECOs*). Until then their inputs
are tied and their outputs are open.

The spares stand in 96 clusters on a grid of 16 columns by 6 rows over the logic band, which is the band between the
SRAM rows less their 4.8 um halos (y = 146.26 to 1,290.14 um). A grid cell is then 194.73 by 190.65 um, and each
cluster sits at the centre of its grid cell, so no point of the band is more than about 136 um from a cluster. Two
rules set the count. One cluster per 200 by 200 um of band gives 3,115.68 x 1,143.88 / 40,000 = 89 clusters, and 1%
of the logic gives about 960 cells. We count the 1% against the 96,158 logic cells of synthesis and not against the
117,937 placed cells, because the placed count moves with every change of the port, repair and tree buffers. Ten
spares a cluster on the 16 by 6 grid meet both rules: every grid cell is smaller than 200 by 200 um, and the 960 spares
are 1.0% of the logic cells (0.8% of the placed cells).

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - index
     - cell
     - tied inputs
   * - 0, 1
     - sg13g2_inv_2, sg13g2_inv_4
     - A low
   * - 2, 3
     - sg13g2_buf_2, sg13g2_buf_4
     - A low
   * - 4
     - sg13g2_nand2_2
     - A, B low
   * - 5
     - sg13g2_nor2_2
     - A, B low
   * - 6
     - sg13g2_a21oi_2
     - A1, A2, B1 low
   * - 7
     - sg13g2_o21ai_1
     - A1, A2, B1 low
   * - 8
     - sg13g2_mux2_2
     - A0, A1, S low
   * - 9
     - sg13g2_sdfrbp_1
     - D, SCD, SCE low, RESET_B high, CLK on clk_dsp
   * - tie0 to tie2
     - sg13g2_tielo
     - 8, 8 and 4 inputs
   * - tie3
     - sg13g2_tiehi
     - RESET_B of the flop

The gates are one size above the size-1 cells of synthesis, because a spare can sit up to about 136 um from the logic
that it joins, so its wires are longer than those of the cell it stands in for. The size-4 inverter and buffer are for
a fix that must drive a long net. sg13g2_o21ai_1 is the kit's only O21AI. The flop has Q and Q_N, so a fix needs no
inverter for either polarity. With its four ties a cluster holds 14 cells, 1,344 in all, with 16,896 um2 of spares and
2,787 um2 of ties.

Every spare name begins with ``spare_``. A spare is ``spare_cCC_rRR_N``, where CC counts columns from the west, RR
counts rows from the south, both from 00, and N is the index of the table. The ties are ``spare_cCC_rRR_tie0`` to
``tie3``, each on a net of its name with ``_net`` added (a net and a cell of one name would clash in the
Verilog netlist). For example, ``spare_c07_r03_4`` is the NAND2 of the eighth column from the
west and the fourth row from the south.

The spares are made after global placement and scan stitching and before repair, so that the repaired timing, the clock
tree, the utilization and every later figure, IR drop included, count them. The gates and ties carry dont_touch, so that
repair leaves them alone. The flops carry none, because the tree builder must connect their clock pins and a dont_touch
flop stops it (ODB-0370). Each flop's clock pin is on the clk_dsp port's net before the tree, so the tree drives it like
any other register. ``make check-floorplan`` checks the spares against the grid and cluster of the flow's settings.

.. list-table:: Size and timing after make place and make cts
   :header-rows: 1

   * - figure
     - without spares (commit a4004a4)
     - with spares (commit f5d1afb)
   * - placed cells
     - 117,937
     - 119,281
   * - standard-cell area
     - 1,845,252 um2
     - 1,865,000 um2
   * - utilization, cells and SRAMs over core
     - 54.0%
     - 54.5%
   * - setup WNS and TNS, func, slow corner
     - +0.040 ns, 0.000 ns
     - +0.022 ns, 0.000 ns
   * - setup WNS, shift
     - +1.468 ns
     - +1.468 ns
   * - cells after the tree
     - 127,501
     - 128,830
   * - after the tree, setup WNS and TNS, slow corner
     - -0.073 ns, -0.268 ns
     - -0.062 ns, -0.270 ns
   * - after the tree, hold WNS, slow and fast corners
     - +0.130 ns, +0.047 ns
     - +0.065 ns, +0.042 ns

The spares add 19,683 um2, and repair upsized six more cells (376 against 370). The worst setup path is the same in
both runs, from ``u_combiner.z_i[7]`` to ``g_hist[2].u_histogram.radius_sq[23]``, and is 18 ps worse with the spares.
The tree takes the 96 spare flops as clk_dsp register sinks (1,357 against 1,261 at the top of the register tree).

Power grid and IR budget
~~~~~~~~~~~~~~~~~~~~~~~~

Each rail enters at five TopMetal1 pins that land on the chip's TopMetal2 ring: three on the north edge at 1/6, 1/2 and
5/6 of the width and two on the south edge at 1/3 and 2/3. At each place the VDD pin lies to the west and the VSS pin
to the east, each 56 um wide and 4 um apart, so that each pin's centre stays within 1% of the width of its place. The
chip must land TopVia2 over the whole width of each pin. Every pin sits over an SRAM. Under each pin a feeder of
TopMetal1 fingers of its rail crosses the SRAM row down to the logic band, with a TopVia1 array at every Metal5 strap
of its rail. The other rail's straps end short of the feeder.

The grid is Metal1 followpins, Metal5 horizontal straps and TopMetal1 vertical straps, with a ring of Metal5 (north
and south sides) and TopMetal1 (west and east sides) in the 20 um margin. Each followpin is joined to every TopMetal1
strap of its rail that crosses it by a stack of Via1 to TopVia1. Each Metal5 strap lies on a followpin of its own rail,
so that it never blocks the other rail's stacks. Along the SRAM rows, where no signal crosses, Metal5 is dense and
carries each pin's current along its edge. The SRAMs' vertical Metal4 supply stripes join the Metal5 straps above them.

.. list-table::
   :header-rows: 1

   * - part
     - layer
     - width (um)
     - pitch of each rail (um)
     - share of the layer in the logic band
   * - followpins
     - Metal1
     - 0.44
     - 7.56
     - 12%
   * - straps
     - TopMetal1
     - 6.0
     - 48
     - 25%
   * - stacks to the followpins
     - Via1 to TopVia1
     - 6 cuts in a row, about 2.5
     - 48
     - 10% of the Metal2 and Metal4 tracks
   * - straps over the logic band
     - Metal5
     - 2.0
     - 37.8
     - 12% (16% of the tracks)
   * - straps along the SRAM rows
     - Metal5
     - 2.8
     - 7.56
     - 74% of the rows
   * - pins and feeders
     - TopMetal1
     - 56, fingers of at most 30
     - five places
     - over the SRAMs only
   * - ring
     - Metal5, TopMetal1
     - 4.0 each
     - 
     - margin only

The sizes follow from the virus power of the first full pass, 199.6 mW at the typical corner (run 10), so 249.5 mW
and 208 mA a rail at 1.25 times, 42 mA a pin on average. The run's virus power sits in the west half of the logic
band at up to 100 mW/mm2 over 200 um and 230 mW/mm2 over 50 um. These figures come from one placement of a design
that still misses timing, so the sizes below are estimates to be checked on every routed run.

* Pins and feeders. TopMetal1 carries 15 mA/um, so a pin needs only 3 um, but the current must also get off the pin.
  Fed down one 5 um strap, as in the first grid, a pin put 11.5 mA/um into the strap and 1.8 mA a cut into the
  TopVia1 below it. A feeder as wide as the pin, leaking its current evenly into the row's Metal5 over the 140 um of
  row and margin, drops I x 0.021 ohm x 140 um / (2 x 56 um), 1.1 mV at 42 mA. A single 6 um strap would drop 10 mV.
* Straps along the SRAM rows. Metal5 at 2.8 um on every followpin fills 74% of each row, about 44 um of Metal5 for each
  rail along each edge, 0.0023 ohm per um.
* TopMetal1 straps. A rail's straps act as a vertical sheet of 0.021 ohm x 48 / 6 = 0.17 ohm per square. Fed along the
  whole of the north and south edges, the middle of the band would sit I x R x H / (8 W) = 0.208 A x 0.17 ohm x
  1448 um / (8 x 3247 um) = 1.9 mV below the edges. Fed at five pins, the current must also spread sideways in Metal5.
* Metal5 straps over the logic band. A rail's straps act as a horizontal sheet of 0.103 ohm x 37.8 / 2 = 1.9 ohm per
  square, ten times the TopMetal1 sheet, which is why the spreading along the edges is done in the SRAM rows.
* Stacks. At 1.25 times 230 mW/mm2 a followpin carries 1.8 uA per um of its length. A stack every 48 um then carries
  0.09 mA through 4 x 20 ohm / 6 cuts and the TopVia1, about 14 ohm, so 1.2 mV, and the followpin between two stacks
  drops 1.8 uA/um x 0.31 ohm/um x (24 um)^2 / 2 = 0.2 mV.

Measured with psm on the first pass's routed layout with its own virus power table (our check below, run 10), the
grid gives 9.3 mV on VDD and 10.8 mV on VSS at 1.25 times the virus power, against 42.5 mV for the first grid. That
pass predates the frozen outline, which is 0.6% wider and 0.5% taller, and we expect about 1% more drop from it.
Doubling the TopMetal1 straps (6 um every 24 um) and the Metal5 straps (every 22.68 um) lowers the drop only to 6.7 and
7.8 mV, because most of what is left is the spreading from five pins, so the lighter grid keeps the tracks. The drop
is worst in the west of the band (x = 400 um, y = 520 um), where the virus power is highest and the nearest pin is
830 um away. Denser straps there are the first remedy if a later power table needs one. With the stand-in power of
an earlier check (OpenSTA's default activity, 1,015 mW at 1.25 times) the same grid drops 50.7 mV, so the grid must be
checked again whenever the virus power grows.

Sign-off judges the drop at the virus power only, so we measure it at 1.25 times that power with our own check,
``make ir-check``. It reads the finished layout and the per-instance power table that the whole sign-off run writes
for the virus window at the typical corner, scales the power of every instance by 1.25 and runs OpenROAD's psm on VDD
and VSS, each fed only at its five pins. The layer resistances are those of the kit's technology LEF, because the
flow's ``set_layer_rc`` overwrites them in the database. Each net must stay at or under 22 mV. The same psm run gives
the current in every segment of the grid, which is compared with the technology LEF's DC current density limits. A
metal segment's current is divided by the width of the grid shape that holds it, and the segments of a via array are
added up and divided by its cuts. The LEF states no cut area for the via limits, so we read them as mA per cut.
``make ir-map`` draws the VDD drop map, and ``scripts/ir_map.py --net VSS`` the VSS one.

The routed layouts with this grid (runs 14, 17, 22 and 26) confirm the estimate. The maps below are at 1.25 times the virus
power and on one scale, 0 to 42.5 mV. Run 06's (the first grid) was made before the maps covered VSS.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06, first grid
     - run 14, this grid
     - run 17, this grid
     - run 26, this grid, signed off (run 22's layout)
   * - virus power, typical corner
     - 189.6 mW (run 11's table)
     - 198.1 mW
     - 200.9 mW
     - 202.0 mW (run 24's virus)
   * - worst drop at 1.25 times, VDD
     - 42.5 mV
     - 8.87 mV, west end of the band (300, 435 um)
     - 8.98 mV, west end of the band (314, 465 um)
     - 9.02 mV, west end of the band (314, 465 um)
   * - worst drop at 1.25 times, VSS
     - not drawn
     - 9.87 mV, west end of the band (227, 438 um)
     - 10.12 mV, west end of the band (293, 469 um)
     - 10.20 mV, west end of the band (293, 469 um)
   * - sign-off's drop at the virus power
     - 31.5 mV (2.62%, run 11)
     - 7.89 mV (0.66%)
     - 7.19 mV on VDD, 8.10 mV on VSS (0.60%, 0.67%)
     - 7.22 mV on VDD, 8.13 mV on VSS (0.60%, 0.68%)
   * - worst current density against the kit's limit
     - Metal1, Metal5 and TopVia1 over their limits (run 11)
     - Metal1 70%, Metal5 34%, TopVia1 11%, TopMetal1 10%, Via1 to Via4 12%
     - Metal1 68%, Metal5 34%, TopVia1 12%, TopMetal1 10%, Via1 to Via4 12%
     - Metal1 68%, Metal5 34%, TopVia1 12%, TopMetal1 10%, Via1 to Via4 12%
   * - maps
     - ``runs/r06_ir_drop_before.png``
     - ``runs/r14_ir_drop_vdd.png``, ``runs/r14_ir_drop_vss.png``
     - ``runs/r17_ir_drop_vdd.png``, ``runs/r17_ir_drop_vss.png``
     - ``runs/r26_ir_drop_vdd.png``, ``runs/r26_ir_drop_vss.png``

The worst drop on runs 14, 17, 22 and 26 is at the west end of the logic band, the part farthest from any pin, and the
FIR lanes sit there. ``scripts/ir_local.py`` (lanes from x = 80 to 1,300 um, band from y = 142 to 1,294 um) gives on
run 26 a mean of 6.84 mV on VDD and 7.59 mV on VSS in the lanes against 3.15 and 3.40 mV in the rest of the band, but
no 25 um spot stands more than 0.83 mV above the mean of the 200 um around it, and the largest such excess lies at the
band's edges (825, 1,050 um on VDD and 775, 175 um on VSS), not among the multipliers. Run 14 gave 1.1 mV at most. The
drop there follows from the distance to the pins rather than from crowded clock buffers, so no buffers were spread
and no straps added.

The density check leaves out the cells' own supply pins and the SRAMs' Metal4 supply stripes, signal wires, and
peak or AC currents. It takes the LEF limits as they stand, with no correction for temperature. Where psm joins a
wide shape by several parallel segments, dividing one segment's current by the full width understates the density.

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - budget at the slow corner
   * - SRAM read
     - 7.27 - 0.22 uncertainty - 5.45 clock to output (5.19 with 5% derate) leaves about 1.4 ns, so A_DOUT goes
       straight into a collar flop
   * - SRAM inputs
     - setup up to about 1 ns and hold up to about 0.85 ns, so the inputs come from collar flops
   * - multiplier
     - the operand register after the 12:1 select leaves a 10 x 16 product in two stages
   * - phase loop
     - from symbol n entering the rotator to symbol n + 2 entering it is 2C cycles: rotator 3, combiner and slicer 1,
       phase detector 2, loop filter 2, NCO with the table addressed from its next phase 1, coefficient register 1,
       so 10 of 24 at C = 12 and 10 of 12 at C = 6
   * - BIST broadcast
     - about 2.4 mm, so one stage in the controller and one in each collar

The block is one flat netlist with no hardened partitions, so sign-off times it whole in every mode and corner and
there is no hierarchy to time flat and no partition timing view to write.
