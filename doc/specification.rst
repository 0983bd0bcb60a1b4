===============================
Haworthia-CFAR specification
===============================

Haworthia-CFAR finds targets in the slice stacks of a range-gated camera. The
ISP fabric replays each stack from frame store as up to 480 rows of 512 pixels,
and every pixel carries 32 gate-delay slices of 12-bit voxels. For every voxel
we sum its 3x3 pixel neighbourhood at its slice, estimate the noise from
leading and lagging reference slices beyond guard slices, and compare the sum
with a threshold factor times that estimate (constant false alarm rate, CFAR).
The strongest detected slice of each pixel becomes a range map word. Detected
pixels are joined into objects, and each object leaves as a record of its
statistics.

The block is built in IHP SG13G2. It runs from one core clock, ``aclk``, at
127.5 MHz (7.843 ns), and its APB registers from ``pclk`` at 50 MHz. Everything
except the registers, the power sequencer and the output clamps sits on the
switched rail VDD_DET, in the detector partition ``hcfar_det`` (DET). The top
level ``hcfar`` adds an 80 um always-on strip on VDD_AO along its south edge.
Ports, pin order and registers are in the interface document.

Rate and lanes
==============

The datapath has L voxel lanes and takes one pixel every 32/L cycles. L divides
the eight voxels of a beat, so it is 8 or 4, and it is the package parameter
``LANES``. At L = 8 the input takes one 96-bit beat every cycle, four beats a
pixel.

.. list-table:: rate at 127.5 MHz, 480 rows
   :header-rows: 1

   * - L
     - cycles a pixel
     - input cycles a stack
     - with flush pass
     - stacks a second
   * - 8
     - 4
     - 983,040
     - 985,093
     - 129.4
   * - 4
     - 8
     - 1,966,080
     - 1,970,185
     - 64.7

The trial synthesis of the partition gave 102,512 cells at L = 8 and 82,214
at L = 4 (18 macros included; record ``runs/2026-12-21-lanes.rst``). L = 8 is
nearest the planned 100,000 cells, and the labeler keeps its pace there, so
``LANES`` is 8. Both beat the camera's 50 stacks a second. The flush pass runs after the
last beat of each stack: one row of 512 pixels with zero input and one more
pixel slot that pushes out pixel 511 of the last row, 2,052 cycles at L = 8.
TREADY stays low for 2,053 cycles after the last beat at L = 8 (the flush pass
and the cycle that issues the last beat). This costs 0.2% of the rate, and
it keeps the framing of a stack independent of the next one.

The workload figure ``cycles_per_kpixel`` is the number of cycles from the
first to the last accepted input beat of a stack, per 1,000 pixels. Without a
stall it is 4,000 at L = 8 (rounded from 3,999.998 for 480 rows).

Sizes
=====

.. list-table:: main sizes
   :header-rows: 1

   * - quantity
     - value
   * - pixels a row
     - 512
   * - rows a stack
     - 1 to 480 (ROWS)
   * - slices a pixel
     - 32
   * - voxel
     - 12 bits, unsigned
   * - 3x3 sum C
     - 16 bits (at most 9 x 4,095 = 36,855)
   * - window sum W
     - 20 bits (at most 16 x 36,855 = 589,680)
   * - threshold factor F
     - 16 bits, unsigned 8.8
   * - range
     - 13 bits, 1/256 slice (at most 7,936)
   * - labels
     - 512
   * - lanes L
     - 8

Input stream
============

Beat k of a pixel (k = 0 to 3) carries slices 8k to 8k+7, voxel j of the beat
in ``s_axis_tdata[12j+11:12j]`` being slice 8k+j. Pixels arrive in raster
order, x = 0 to 511 in a row, rows 0 to ROWS-1 in a stack. TUSER marks the
first beat of a stack and TLAST the last beat of each row (beat 3 of pixel
511).

The counters are authoritative. While DET waits for a stack, a beat without
TUSER is accepted and dropped, and sets ``frame_error`` for the next stack.
Inside a stack, TUSER on any beat but the first, TLAST on a beat that does not
end a row, or a row end without TLAST sets ``frame_error``; the beat is used
at its counted place. A TUSER inside a stack does not restart the count: the
beats after it complete the current stack, the rest of the early stack is
dropped as beats without TUSER, and that flags the next stack. The flag of a
stack clears when its trailer is sent. After the last beat of row ROWS-1 DET
runs the flush pass and then waits for the next TUSER.

3x3 sum and image edges
=======================

For voxel v(r, x, s) at row r, pixel x and slice s, the window sum is

.. math::

   C(r, x, s) = \sum_{r'=r-1}^{r+1} \sum_{x'=x-1}^{x+1} v(r', x', s)

where a voxel outside the image (r' < 0, r' >= ROWS, x' < 0 or x' > 511)
counts as zero. The output row lags the input by one row. Row r's sums are
formed when input row r+1 arrives, and the last row's sums are formed by the
flush pass, whose input is zero. A stack's first input row produces no output.

Each of the four line-buffer tiles holds the slices with s mod 4 = t (lanes t
and t+4 at L = 8), so the memory map does not depend on L. A tile word of 192
bits spans its three macros and holds two 96-bit row slots that alternate with
the row's parity. For each pixel a tile reads the word once (rows r-1 and r-2)
and writes the incoming row into the older slot under the macros' bit mask.

CFAR compare
============

For slice s, with N (1 to 8) reference and G (0 to 4) guard slices a side,
the leading window is s+G+1 to s+G+N and the lagging window s-G-N to s-G-1,
both clipped to slices 0 to 31. W_lead and W_lag are the sums of C over each
window, and n_lead and n_lag their cell counts. With G at most 4 at least one
window always has a cell.

.. list-table:: noise estimate by mode
   :header-rows: 1

   * - MODE
     - W, n
   * - CA (0)
     - W = W_lead + W_lag, n = n_lead + n_lag
   * - GO (1)
     - the side with the greater mean; a side with no cell is left out
   * - SO (2)
     - the side with the smaller mean; a side with no cell is left out

GO and SO compare the means exactly as W_lead x n_lag against W_lag x n_lead.
On equal means either side gives the same result; the RTL takes the leading
one. A cell is detected when

.. math::

   256 \cdot C \cdot n > F \cdot W

which is C > (F / 256) x (W / n) without a division or rounding. For example,
CA with N = 3, G = 0 at slice 2 has five cells. With W = 45,000 and F = 4.0
(0x0400) the threshold is 36,000, and C = 36,000 is not detected while C =
36,001 is. With F = 0 every cell with C > 0 is detected. The compare follows
the cell-averaging, greatest-of and smallest-of detectors of "Reconfigurable
hardware architecture for Mean Level and log-t CFAR detectors in FPGA
implementations", section 2.

Peak picker and interpolation
=============================

Among the detected slices of a pixel, the peak p is the one with the largest C;
on equal sums the lower slice wins. Its neighbours' sums are C_lo = C(p-1) and
C_hi = C(p+1), taken whether or not they are detected and counted as 0 outside
slices 0 to 31. The range in 1/256 slice is

* 256 p + floor(256 C_hi / (C(p) + C_hi)) when C_hi > C_lo,
* 256 p - floor(256 C_lo / (C(p) + C_lo)) when C_lo > C_hi,
* 256 p when they are equal.

The fraction is at most 255, and at slice 31 it can only be subtracted, so the
range lies between 0 and 7,936. A pixel
with no detected slice gives a word with its valid bit clear.

Range map word
==============

.. list-table:: m_range_tdata
   :header-rows: 1

   * - bits
     - field
   * - 31
     - valid: the pixel has a detected slice
   * - 30 to 29
     - 0
   * - 28 to 16
     - range, 1/256 slice
   * - 15 to 0
     - C(p), the peak's 3x3 sum

A pixel without a detection gives an all-zero word. Each row has exactly 512
words, TLAST on pixel 511 and TUSER on row 0, pixel 0.

Labeler
=======

The labeler joins detected pixels into objects, one output row at a time, in
raster order.

Connectivity
------------

Two pixels are connected when they are 8-neighbours in the image and their
ranges differ by at most RANGE_STEP. An object is a connected component of
labeled pixels. Because each pixel is compared with its W (r, x-1), NW (r-1,
x-1), N (r-1, x) and NE (r-1, x+1) neighbours, every 8-neighbour pair is seen
exactly once.

Labels
------

There are 512 labels, all free at the start of a stack. For each detected
pixel in raster order:

1. Its candidates are the neighbours among W, NW, N and NE that exist, carry a
   label and are connected to it.
2. Each candidate's label is resolved to its root by following parent links
   (find). The pixel's roots are the distinct labels found.
3. With no root, the pixel takes the lowest free label, which becomes a new
   root. With no free label the pixel stays unlabeled: it is counted in
   ``overflow`` and later pixels treat it as undetected. The range map is not
   affected.
4. With roots, the lowest root wins. Every other root gets the winner as its
   parent directly, and its statistics are merged into the winner's.
5. The pixel is stored with the winner (or its new label), and its own
   statistics are added to that object.

A pixel that joins three roots is possible, because the range step lets W and
NE belong to different objects that both reach the pixel.

Find steps
----------

A find step reads the parent of a label and takes at most three cycles:
address register, parent-table read and capture register, after which a
compare selects the next address. The labeler follows links until it reaches
a root (a label that is its own parent), however many steps that takes. Each
label from the previous row is read ahead and resolved before its pixel, and
unions made after that are applied to the resolved labels held in the
neighbourhood registers. The labeler needs at least 2 cycles a pixel (one
label-store read and one write), so at L = 8 it keeps pace with the input and
can catch up after a stall. A stall is a cycle in which a pixel waits in the
decision stage: for a root still being found, for the second union of a pixel
that joins three roots, for the next free label, for a full statistics queue,
or at a row end until the last row's retirement has finished. Stall cycles are
counted in ``stalls``. A FIFO of 64 pixels ahead of the labeler absorbs stalls
before they reach the input.

Rule 4 is what keeps the parent links correct once labels are recycled: if a
root pointed to an intermediate winner that later lost, that intermediate
label could be freed while the link still led through it. With every loser
pointing at the final winner, each label on a link path from a stored label
was itself stored in the same row or later, so the freeing rule below never
frees a label that a live path uses.

Retirement and recycling
------------------------

Let written(r) be the labels stored by pixels of row r. At the end of row r
(after its last pixel, r >= 1) the retiring set is

    T(r) = labels in written(r-1), not in written(r), that are roots.

These are the objects that row r did not extend. At the end of row 0 no label
retires, and the free labels are all labels except written(0). Their records are sent during
row r+1 in ascending label order. At the end of row r the free labels become
all labels except written(r) and T(r). A label that lost a union is therefore
freed at the end of the row after the one in which it was last stored, and a
retired root at the end of the row after its retirement, once its record has
been read. If a retirement has not finished by the end of row r+1 (m_obj
stalled), the labeler waits there, so that the labels in use never depend on
timing.

After the last row R-1 the labeler sends T(R-1) (when R >= 2), then every root
in written(R-1) in ascending order, then the stack trailer.

Overflow can only happen when more than 512 labels are really live, for
example when four ranges in a 2x2 pattern make every pixel its own object.
Eight rows of four ranges in a 2x2 pattern, more than RANGE_STEP apart, give
1,536 records and an overflow of 2,560: rows 0, 3 and 6 take all 512 labels,
and the other rows find none free.

When a stack is cut short, the labeler finishes the pixels it has already
taken and the retirement of T(r) for the last completed row r. It then drops
every live object without a record and sends the trailer with ``cut`` set.
The trailer's objects and overflow count what came before the cut, its
frame_error is the input's flag for the stack, and its rows field is ROWS. A
cut before any pixel of the stack reached the labeler gives a trailer with
zero objects and overflow.

Statistics record
-----------------

Each label has a 256-bit statistics record in four 512x64 macros, set when the
label is allocated, updated by each pixel and merged on each union.

.. list-table:: statistics of an object
   :header-rows: 1

   * - field
     - bits
     - update
     - merge
   * - count
     - 18
     - +1
     - sum
   * - min_x, max_x
     - 9, 9
     - min, max
     - min, max
   * - min_row, max_row
     - 9, 9
     - min, max
     - min, max
   * - min_range, max_range
     - 13, 13
     - min, max
     - min, max
   * - peak, peak_x, peak_row
     - 16, 9, 9
     - a larger C replaces
     - the larger peak; on equal peaks the one first in raster order
   * - sum_x, sum_row
     - 27, 27
     - + x, + row
     - sum
   * - sum_range
     - 31
     - + range
     - sum
   * - sum_peak
     - 34
     - + C
     - sum

That is 233 bits; the other 23 bits of the word are written as zero. The
field positions inside the word are the labeler's own, since only the record
beats can be seen at the ports.

Object record and trailer
-------------------------

Each object leaves as two 128-bit beats. A stack's beats form one packet, and
only the trailer carries TLAST. The top two bits of every beat give its kind.

.. list-table:: object record, beat 0
   :header-rows: 1

   * - bits
     - field
   * - 127 to 126
     - 01
   * - 125 to 108
     - count
   * - 107 to 99, 98 to 90
     - min_x, max_x
   * - 89 to 81, 80 to 72
     - min_row, max_row
   * - 71 to 59, 58 to 46
     - min_range, max_range
   * - 45 to 30
     - peak
   * - 29 to 21, 20 to 12
     - peak_x, peak_row
   * - 11 to 0
     - 0

.. list-table:: object record, beat 1
   :header-rows: 1

   * - bits
     - field
   * - 127 to 126
     - 10
   * - 125 to 99
     - sum_x
   * - 98 to 72
     - sum_row
   * - 71 to 41
     - sum_range
   * - 40 to 7
     - sum_peak
   * - 6 to 0
     - 0

.. list-table:: stack trailer (TLAST)
   :header-rows: 1

   * - bits
     - field
   * - 127 to 126
     - 11
   * - 125 to 108
     - objects: records sent in this stack
   * - 107 to 90
     - overflow: detected pixels left unlabeled
   * - 89
     - cut: the stack was cut short
   * - 88
     - overflow flag (overflow is not zero)
   * - 87
     - frame_error
   * - 86 to 78
     - rows per stack
   * - 77 to 0
     - 0

Clocks, resets and modes
========================

.. list-table:: clocks
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - serves
   * - aclk
     - 7.843 ns (127.5 MHz rounded down)
     - 0.2353 ns
     - DET and the three streams
   * - pclk
     - 20 ns
     - 0.6 ns
     - APB, registers, sequencer
   * - both, scan shift
     - 40 ns
     - 1.2 ns
     - scan chains

Hold uncertainty is 50 ps. The two clocks are asynchronous. Signals cross only
through the synchronizer wrappers (``sync_2ff``, and ``sync_1ff`` after the
strip's ``aresetn`` synchronizer) or as buses qualified by a synchronized
signal, each bounded to one aclk period.

.. list-table:: crossings
   :header-rows: 1

   * - signal
     - direction
     - scheme
   * - ``cfg_enable``, ``cfg_stop``, ``cfg_bist``
     - pclk to aclk
     - two-stage synchronizer in det_ctrl
   * - ``cfg_rows`` ... ``cfg_range_step``
     - pclk to aclk
     - qualified: copied when DET starts with the synchronized ``cfg_enable`` high, and
       held by the register file while ENABLE is set or DET is not drained
   * - ``sts_req``, ``sts_ack``
     - both
     - four-phase handshake, each through a two-stage synchronizer
   * - ``sts_data``
     - aclk to pclk
     - qualified: held while ``sts_req`` is high and through DET's reset,
       captured on the synchronized request
   * - ``sts_stopped``, ``det_pwr_ack``
     - to pclk
     - two-stage synchronizer in the strip
   * - ``aresetn``
     - to pclk
     - reset synchronizer in the strip, sampled by one pclk flop (the
       ``sync_1ff`` wrapper ``u_aresetn_seen``) whose output alone the
       strip's logic reads
   * - ``aresetn``, ``presetn``, ``det_rst_n``
     - reset
     - asserted asynchronously, released through a reset synchronizer

Configuration snapshot
----------------------

DET starts when it is idle and the synchronized ``cfg_enable`` is high. It
copies the ``cfg_`` buses then and keeps that copy for every stack until it is
disabled. A BIST request is likewise taken as a level while DET is idle, so a
request that arrives during a stop is not lost. The
register file refuses configuration writes while ENABLE is set or STATUS
DRAINED is clear, so the buses are stable whenever DET copies them.

Clearing ENABLE is a request to stop. If every beat of the current stack has
been taken, the stack completes normally. Otherwise DET stops accepting beats,
lets the range words and object records already formed leave, drops the rest
of the stack and sends a trailer with ``cut`` set. A cut stack's range map
ends after the last word whose input was complete (the word for pixel x-1 of
row r-1 needs input pixel x of row r, and the word for pixel 511 of row r-1
needs input pixel 0 of row r+1), with no TLAST on the partial row, and
beats already accepted count as taken. Once the trailer has left,
DET sends a status word with ``drained`` and ``ev_drain`` set. The write that
clears ENABLE also clears STATUS.DRAINED, whatever it read before, and the
drained word sets it again. Re-enabling, configuration writes and BIST stay
refused until then, so a stack's last row is always computed with the
configuration it started with. Where DET sends no word, because the strip sees
it held in reset by ``aresetn`` or the sequencer closes the clamps, the strip
sets DRAINED itself.

Reset of one domain alone
-------------------------

``aresetn`` alone clears DET. The stack in flight is lost, every TREADY and
TVALID of the streams drops while it is asserted, and the registers and the
last status keep their values. The strip sees the reset through a synchronizer
and sets STATUS.DRAINED. DET sends no status word for it, so IRQ_STATUS.DRAINED
is not set by ``aresetn``. When it is released with ENABLE still set, DET takes
a new snapshot as it starts and waits for the next TUSER.

A short pulse on ``aresetn`` has the same effect as a long one, in func and
in ``test_mode`` alike, provided it meets the minimum pulse width of the kit's
reset flops. The strip's synchronizer for ``aresetn`` is cleared
asynchronously in both modes, so it holds a pulse that falls and rises between
two pclk edges. One pclk flop samples the synchronizer, and the sequencer and
the register file read that flop alone, so every register of the strip sees
the fall at the same edge: the first pclk rising edge after it, or the second
when the fall lands inside the first edge's setup window. STATUS.DRAINED is
set on the edge after that, within two pclk rising edges of the fall (three in
that case), so a read of STATUS whose setup phase ends on a later edge returns
DRAINED as 1. A status word that DET requested before the fall can still be
taken in that time, whole, because DET holds ``sts_data`` through its own
reset. The strip sees the rise at the third pclk rising edge after it. Until
then it takes no status word and passes neither ENABLE nor a BIST request to
DET, so DET starts nothing while STATUS.DRAINED is held at 1 by the reset. For
example, a 3 ns pulse between two pclk edges during a stop, after ENABLE was
cleared and before DET reported drained, leaves DRAINED at 1, and ENABLE can
be set again.

``presetn`` alone resets the registers and the sequencer, whose reset state is
OFF. It stops DET at once: its clamps close, DET's reset is asserted, the
streams end without TLAST and the stack is lost. Integration keeps presetn
asserted only with the stream receivers in reset. PREADY is low until the
register file leaves reset.

No port accepts a transfer while the logic behind it is in reset: TREADY and
TVALID are low and PREADY is low.

Test mode
---------

In ``test_mode`` the reset synchronizers of the strip's registers and of DET
are bypassed from the reset ports, the clamps are held open, DET's reset
comes from ``aresetn`` alone, and ``det_pwr_req`` is forced high by a gate
after the sequencer's flop. The sequencer's scanned flops then cannot touch
DET or its supply during shift. The test procedure raises ``test_mode``,
waits for ``det_pwr_ack`` and only then shifts. DET then leaves a reset as
soon as ``aresetn`` rises, and a pulse shorter than an aclk cycle clears it.
The strip's view of ``aresetn`` keeps its synchronizer and sampling flop, as
above, for the status handshake, STATUS.DRAINED and the sequencer. The two
flops that pass ENABLE and the BIST request to DET are cleared by ``aresetn``
itself in ``test_mode``, and DET takes ENABLE from the register there, so it
starts as soon as it has left reset. The outcome of a status word in
``test_mode`` is given in the interface document.

.. list-table:: timing modes
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - func
     - aclk 7.843 ns, pclk 20 ns
     - scan_en 0, test_mode 0, clamps open
   * - detoff
     - as func
     - scan_en 0, test_mode 0, clamps closed
   * - shift
     - aclk 40 ns, pclk 40 ns
     - scan_en 1, test_mode 1

DET has 16 scan chains on aclk and the strip one chain on pclk. No chain leaves
its domain or ends on a synchronizer's first stage.

Power
=====

VDD_DET feeds only DET, VDD_AO only the strip, and VSS is shared and joined in
metal. The library has no isolation cells, so ``det_clamp`` ANDs every DET
output, scan outputs included, with the sequencer's clamp enable on the
always-on side, and a switched-off DET reads as zero. Inputs into DET need no
clamp. Every top-level port also has one buffer in the strip, because sign-off
requires a buffer at each port and the strip is the only cell area of the top.
Besides the registers, sequencer, clamps and these port buffers, the strip
holds only the pclk tree and its spare cells (Spare cells).

Power intent
------------

The power intent of the block is ``upf/hcfar.upf`` (IEEE 1801, UPF 2.1), which
goes to chip integration with the netlist. It has the supply ports VDD_AO,
VDD_DET and VSS and two power domains.

.. list-table:: power domains
   :header-rows: 1

   * - domain
     - contents
     - supplies
   * - PD_AO
     - the top level: registers, sequencer, clamps and port buffers
     - VDD_AO, VSS
   * - PD_DET
     - ``u_det``
     - VDD_DET, VSS

The load switch of VDD_DET sits on the board, so the UPF describes no power
switch. VDD_DET is a supply port whose state the board sets on
``det_pwr_req``, and both rails are 1.2 V when on. VDD_AO stays on while the
block is in use, which leaves two legal power states: ALL_ON (both rails at
1.2 V) and DET_OFF (VDD_DET off).

The isolation strategy covers every output of PD_DET with a clamp value of 0.
It is placed in the parent domain on VDD_AO and is active while the
sequencer's ``clamp_en`` is low. Because the kit has no isolation cells, the
strategy names the 280 existing ``sg13g2_and2_1`` gates of ``det_clamp`` with
``-instance``, each with the DET pin that it isolates, and no tool may insert
cells of its own. Synthesis removes the gates of ``sts_data`` bits 7, 94 and
95, which the register file never reads, so a netlist holds 277 of them.
Inputs of PD_DET are not isolated. There are no level shifters, since both
rails are 1.2 V, and no retention, since DET starts from its reset after every
power-up.

Sequencer
---------

.. list-table:: power states
   :header-rows: 1

   * - state
     - det_pwr_req
     - clamps
     - DET reset
     - leaves when
   * - OFF (0)
     - 0
     - closed
     - asserted
     - DET_ON is 1
   * - WAIT_ACK_LOW (1)
     - 0
     - closed
     - asserted
     - the synchronized ``det_pwr_ack`` is low (or DET_ON is 0: to OFF)
   * - WAIT_ACK (2)
     - 1
     - closed
     - asserted
     - the synchronized ``det_pwr_ack`` is high (or DET_ON is 0: to OFF)
   * - OPEN (3)
     - 1
     - open
     - asserted
     - after two pclk cycles
   * - ON (4)
     - 1
     - open
     - released
     - DET_ON is 0
   * - STOPPING (5)
     - 1
     - open
     - released
     - the synchronized ``sts_stopped`` is high, or DET is held in reset by
       ``aresetn``
   * - CLOSED (6)
     - 1
     - closed
     - asserted
     - next cycle, to OFF

Power-up waits for a fresh acknowledge: the sequencer raises ``det_pwr_req``
only once it has seen ``det_pwr_ack`` low, so an acknowledge left over from
the last power-down, whose load switch has not yet responded, cannot start DET
while its supply falls. The clamps open while DET's reset is still held, which
changes nothing at the ports because every DET output register is in reset,
and the reset is released last. From then on every port change comes from an
aclk register.

Power-down is a stop request (``cfg_stop``), handled as clearing ENABLE. When
the trailer has left DET raises ``sts_stopped``. Only then do the clamps close,
DET's reset assert and ``det_pwr_req`` fall. Closing the clamps also clears
CTRL.ENABLE and sets STATUS.DRAINED.

Status handshake
----------------

DET sends a status word at the end of each stack, each BIST run and each stop
request that finds DET enabled; a power-down of a disabled DET sends none. The
handshake is four-phase with request low as idle: DET raises ``sts_req`` with
``sts_data`` stable, the strip captures the word on the
synchronized request and raises ``sts_ack``, DET drops the request on the
synchronized acknowledge, and the strip drops the acknowledge. A request that
is low never changes a register, so a reset of DET or closed clamps cannot
overwrite the last status.

Interrupts
----------

IRQ_STATUS has six W1C bits, each set by one event (interface document,
register map). Bit 5, OVERFLOW, came with release 1.3: it is set by a status
word with ``ev_stack`` whose overflow field is not zero, the word that also
sets STATUS.OVERFLOW. An event wins over a W1C clear of its bit in the same
cycle. ``irq`` is a register, high in the cycle after any bit is set in both
IRQ_STATUS and IRQ_ENABLE, and bit 5 takes exactly the latency of bits 0 to 4.
Both registers are in the always-on strip and keep their bits while DET is
off.

Clock gating
============

DET is powered but waiting for most of the time it is on. At the camera's 50
stacks a second a stack takes 7.71 ms of every 20 ms, so DET is idle about 60%
of its on time, and at release 2.0 its registers took aclk in every cycle
whatever they held. Release 3.0 stops the clock of every register group that
has nothing to load. Idle here means DET powered and drained after a stack,
either with CTRL.ENABLE set and no beat offered or with CTRL.ENABLE clear. In
both cases every valid bit of the datapath is 0, so every gate below is closed
except the ones that serve the stream edges and det_ctrl, which stay free.

Each gate is the ``clock_gate`` wrapper over the kit's latch-based
``sg13g2_slgcp_1``. A gate's enable is the OR of every condition that loads a
register behind it. For pipeline data that release 2.0 loaded in every cycle
but only read beside its valid bit, that condition is the valid of the stage
that feeds it, so a closed gate leaves a value that nobody reads. Enables are
made of state that the unit already has (stage valids, state codes, counts) and
of the unit's registered input valid. No counter or state machine is added for
gating, because a stuck-open enable changes no output and every new term is a
mutant that the design's own bench cannot kill. Synthesis's own gate inference
was tried on release 2.0's RTL and made 12 gates for 70 bits, leaving 2,932
bits ungated as late by its estimate, so the gates are placed in the RTL and
synthesis keeps them.

.. list-table:: DET's clock gates (flops counted by ``scripts/gate_count.py`` on the synthesized netlist; open share over the workload run after reset, and over the stack alone)
   :header-rows: 1
   :widths: 24 8 30 26 12

   * - gate
     - flops
     - registers
     - enable
     - open in the workload
   * - ``g_tile[t].u_tile.u_tile_gate`` (4)
     - 718, 714, 714, 714
     - the tile's step, vertical and horizontal sum, row and history
       registers, and its macros' control
     - ``step_valid``, or a valid of the tile's pipeline
     - 97.0% (99.9%)
   * - ``u_range_cfar.u_cfar_gate``
     - 5,419
     - every register of range_cfar
     - a window sum, a tag push, the sweep, or a stage valid
     - 97.0% (99.9%)
   * - ``u_peak_pick.u_peak_gate``
     - 771
     - every register of peak_pick
     - a detection block, a stage valid, the divider busy, or a word in the
       FIFO
     - 97.0% (99.9%)
   * - ``u_labeler.u_unit_gate``
     - 4,284
     - every labeler register but the two flag vectors below
     - a pixel offered, a cut, or the labeler not idle (``lab_idle``)
     - 92.7%
   * - ``u_labeler.u_row_gate``
     - 1,024
     - the flag vectors ``written_prev`` and ``retiring``
     - a stack start or a row's retirement start
     - 0.05%
   * - ``u_object_stats.u_unit_gate``
     - 471
     - every register of object_stats
     - an operation or retirement offered, or the unit not idle
       (``stats_idle``, which covers the engine and the record pipeline)
     - 63.6%
   * - ``u_object_out.u_buffer_gate``
     - 511
     - record buffer, its pointers, the reservation count, the record
       counters
     - a place reserved, a record offered, or a record in the buffer
     - 9.6%
   * - wrapper read gate (18)
     - 64 each (32 for the label store and parent table)
     - each SRAM wrapper's read register (both ports' on the parent table)
     - a read that the macro did at the last edge, through the port it used,
       held in a free flop with reset (``read_issued``)
     - one read a pixel for the line buffer and label store (25%), not
       measured
   * - wrapper BIST gate (18)
     - 39 each (42 for the parent table)
     - each wrapper's command, compare and signature registers
     - BC_EN on its group's bus, the wrapper's own ``bist_en`` (so that the
       bus's return to zero is loaded), or the compare pipeline busy
     - 0 (open while its group runs in BIST)
   * - ``u_ctrl`` mbist, snapshot and status gates
     - 137, 47, 96
     - sequencer, configuration copy, status word
     - the BIST state, the start of a run, a status word to send
     - 0, at a start, at each status word

That is 49 gates over 17,413 of DET's 18,245 synthesized flops (95.4%). Every
gate is closed in both idle windows, because every term of every enable is a
valid, a request or a state that a drained DET holds at 0; the idle bench's
power run and the gate probes bound beside the top bench show it (see
Verification). In BIST the datapath's gates stay closed and only mbist's gate
and the running group's wrapper gates open. The count of the final netlist is
in the RTL freeze table.

.. image:: images/hcfar_det_gates.png
   :width: 640
   :alt: DET at its clock tree stage: range_cfar green, the labeler yellow, the tiles aqua, peak_pick pink, object_stats orange, each clock gate a small cross among its registers

These stay on the free clock:

* the stream-edge registers, which launch the ports or capture a TREADY and
  sit on their release 2.0 clock branches (voxel_in's pin and skid registers,
  range_out, object_out's output and skid registers). A gate's 0.27 to 0.41 ns
  on the object-record branch would take both the m_obj outputs and the
  m_obj_tready input under 0.10 ns of margin;
* det_ctrl's state, its synchronizers and the flags that make the gates'
  enables, because they decide when the rest runs;
* all of voxel_in (380 flops): its pin and skid registers, and its counters,
  credits, flush state and drain count, because a credit returns from
  peak_pick in cycles with no beat and no step, and ``datapath_idle`` waits
  for every credit. A gate over its step bus alone (140 flops) was built and
  left out, since it saved less than 1% of the flops for one more enable;
* object_out's ``stack_done`` and stack results (71 flops), which load on the
  trailer's ``m_obj_tready`` handshake, and ``stack_done`` is a one-cycle
  pulse that must fall in the cycle after it;
* the SRAM macros' own clock pins, which take no clock power while their
  operation pins are low, so their early branch stays as it is.

In the strip, the register file's groups stand behind gates whose enables are
every condition that loads them: APB writes and reads, DET's status words
(stack, BIST and drain events), the sequencer's states and events, DET's reset
and the clamps closing, and interrupts. A gate opened by write strobes alone
would lose STATUS.DRAINED after an ``aresetn`` pulse with no APB access, and
the stack and BIST results. The sequencer, the synchronizers, the status
acknowledge ``sts_ack`` (it falls when the synchronized request falls, with
no APB access) and ``irq`` (it follows IRQ_STATUS and IRQ_ENABLE one pclk
cycle after they change, when the APB is already idle) stay free.

.. list-table:: the strip's clock gates (register file, pclk; synthesized top)
   :header-rows: 1
   :widths: 14 8 40 38

   * - gate
     - flops
     - registers
     - enable
   * - answer
     - 33
     - PRDATA and PSLVERR's registers
     - PSEL
   * - configuration
     - 54
     - ROWS, CFAR, FACTOR, RANGE_STEP, DET_ON, IRQ_ENABLE
     - an accepted write, or the register file in reset
   * - control
     - 29
     - ENABLE, DRAINED, the BIST request, BIST_DONE, BIST_PASS, BIST_FAIL,
       IRQ_STATUS
     - a write, a status word, DET's reset, the clamps closing, a power
       event, or the register file in reset
   * - result
     - 71
     - OBJECTS, OVERFLOW, STALLS and the stack flags
     - a status word with the stack event

That is 187 of the strip's 213 flops. The 26 free ones are the sequencer (10),
the synchronizers (10), the flop that samples ``aresetn``'s synchronizer, the
two that pass ENABLE and the BIST request to DET, ``sts_ack``, ``irq`` and
PREADY's register. The two gates that hold registers with a reset value of 1
also open while the register file is in reset, so that a simulation that
starts with ``presetn`` already low, and no clock edge behind a closed gate,
still loads the reset values.

Enable timing
-------------

The gate's latch closes on the rising edge at its own clock pin, which comes
earlier than its flops' edge by the subtree below it. An enable is launched by
a flop on the tree and must arrive before that earlier edge. For the largest
subtree (range_cfar, 5,401 flops, four buffer levels at the fanout limit of 8)
the flow expects about 1.2 ns below the gate and 0.4 ns through it, so the
budget at the slow corner is 7.843 - 0.235 (uncertainty) - 0.1 (latch setup) -
1.6 - 0.4 (clock to Q) = 5.5 ns for the OR of at most about 16 registered bits
and the wire across the unit. Enables are no deeper than three gates, so they
meet it with several nanoseconds to spare. Sign-off times the gating checks as
setup and hold at each gate's enable pin.

Reset, power and test
---------------------

Every register that decides an enable, or drives an SRAM's operation pins (MEN,
WEN, REN and the BIST EN, MEN, WEN and REN pins), has DET's reset or is free,
so after a reset every gate closes and every macro is deselected whatever the
registers held before. Address, data and mask registers have no reset, because
a macro ignores those pins while its operation pins are low. Registers behind a
closed gate that have no reset are loaded before they are read, since each is
read only beside a valid bit that comes out of reset at 0.

* Power-up: DET's reset is held while VDD_DET rises, so the gates close and
  the macros stay deselected before the clamps open. A register without reset
  stays unknown behind its closed gate until its first load.
* ``aresetn`` in mid-BIST: the sequencer, the wrappers' command registers and
  their signatures are reset at once, so no macro stays in BIST mode and the
  next stack runs on the functional port.
* Power-down: the datapath drains first, so every gate is closed before DET's
  reset asserts and the clamps close.
* Scan shift: every gate's test enable is ``scan_en``, so every flop takes
  the shift clock. In capture ``scan_en`` is 0 and each gate follows its
  enable, as in functional mode.
* BIST: the datapath's gates stay closed, mbist's gate and the running group's
  wrapper BIST and read gates open, and the other groups' wrappers stay shut.

When a stack starts after idle, the tiles' gates open with the first step,
range_cfar's a few cycles later and the labeler's with the first pixel
result, so DET's current rises from its idle figure to the workload's over
the stack's first pixels. The integration notes give the step in mA and the
cycles over which it happens.

Memory BIST
===========

BIST runs March C- on the 18 macros in three groups, one group after
another. While its group runs, each macro sees the whole march, first with a
solid background (all zeros, then all ones) and then with a checkerboard
(alternate bits, and inverted on odd addresses):

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

which is 10 operations a word, 5,120 a macro and background. Operations follow
each other in every aclk cycle, so the march runs at speed. A central
sequencer sends the address and operation to the running group alone, and
each macro wrapper has its own pattern generator and comparator at its read
register. The macros of the other groups get no command and stay deselected.
The final read element of the two-port parent table reads through port B, so
both read paths are tested.

.. list-table:: BIST groups, in the order they run
   :header-rows: 1

   * - group
     - macros
     - fail bits
   * - 0
     - line-buffer tiles 0 and 3 (six 512x64)
     - 0 to 2, 9 to 11
   * - 1
     - line-buffer tiles 1 and 2 (six 512x64)
     - 3 to 8
   * - 2
     - label store, parent table and the four statistics macros
     - 12 to 17

The groups are there for power. With every macro at once, BIST drew about
1.47 times the workload's power on VDD_DET, because it accesses all 18 macros
in every cycle, where the workload reads and writes a line-buffer macro twice
in four cycles (``runs/2026-12-22-run-power.rst``). About 110 mW of DET's power
during BIST does not depend on the group (mostly the clock tree and the clock
pins of the registers), and each 512x64 macro under march adds about 8 mW, so
a group of six stays well below the workload (201.6 mW by sign-off at release
1.3) while two groups of nine would come within about 10% of it. Four groups would take 321 us. The
two tiles of a group lie diagonally across the tile block (tile t stands in
column t mod 2 and row t / 2), so that a group's current is not drawn from one
corner, and the third group is the east column. The power and static drop of
each group, by sign-off's power and ir checks on the final netlist, are in the
integration notes.

A group takes one clear cycle, 10,240 march cycles and 8 cycles in which the
last reads reach the comparators, 10,249 cycles in all. The run is 30,747
aclk cycles, 241.2 us at 127.5 MHz, and from the BIST write to STATUS.BIST_DONE
the start's synchronizer and the status handshake add a few pclk cycles.

The sequencer sets all 18 fail bits when a run starts. At the end of each
group it replaces that group's bits by the wrappers' compare results, which
are sticky from the group's clear cycle on. Each group's command bus is also
folded into a 16-bit signature over the whole run: every cycle whose command
has BC_EN set is shifted in, low bit first, through the CRC-16 polynomial
x^16 + x^12 + x^5 + 1 from zero. One clear cycle, the whole march of both
backgrounds and the 7 drain commands give 0x2F18 (the reference model's
``bist_signature``). At the end of the run, a group whose signature is not
0x2F18 has its bits set again. A macro whose group never ran, ran twice, was
cut short or saw a changed march therefore reads as failed.

The bus signature sees the sequencer's side only, so a wrapper cut from its bus,
or one whose BIST gate never opens, would compare nothing and keep its sticky
fail bit at 0. Each wrapper therefore folds the operations that reached its own
macro's BIST pins, in the cycle they are at the pins, into a signature of its
own with the same polynomial, cleared by its group's clear command. It folds
the macro operations alone (write or read, value and address, with the port a
read used), whose last one is at the pins two cycles after the group's last
command, so the signature is complete before the sequencer samples the fail
bits. The wrapper reports a fail at the end of its group unless that signature
equals the value of one whole march at its pins, one value for each wrapper
type (the reference model's wrapper signatures), and only then can the
sequencer clear the macro's bit. BIST_PASS is set
when all 18 bits are clear at the end of the run. The fail bits are in this
order: bits 0 to 11 the line-buffer tiles (tile t, macro m is bit 3t+m), 12
the label store, 13 the parent table, 14 to 17 the statistics macros.

The register file sets BIST_FAIL to all ones and clears BIST_DONE and
BIST_PASS when it accepts a start, and takes the run's bits from its status
word. BIST is started over APB while DET is on, disabled and drained. A run
that is interrupted never reads as passed:

* A power-down request during a run is taken once the run has ended, because
  DET reports itself stopped only from idle, so it waits up to 241 us. The
  run's status word arrives first and sets its results.
* ``aresetn`` during a run resets the sequencer at once. No status word
  follows, so BIST_DONE stays 0 and BIST_FAIL reads all ones. The request
  that DET sees (``cfg_bist``) drops with ``aresetn`` itself, so a short
  pulse cannot start the run again once DET leaves reset.
* ``presetn`` in functional mode turns DET off and resets the register file,
  so BIST_DONE and BIST_FAIL read 0 as after any ``presetn``. In
  ``test_mode`` DET's reset follows ``aresetn`` alone, so the run goes on and
  its status word waits, like the DRAINED word, until the sequencer is ON
  again, and is lost if DET is reset first.

BIST overwrites every macro, so the next stack starts from cleared state as
after any stop. The test follows the BIST unit of "Design and Implementation
of an Advanced Radar Signal Processor with Waveform Generator and BIST Unit on
a Single FPGA Chip", section 1, in running a self-test from the control
interface and reporting pass or fail.

Memories
========

.. list-table:: memories
   :header-rows: 1

   * - use
     - macro
     - count
     - accesses a pixel
   * - line buffer
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 12
     - 1 read, 1 masked write
   * - previous-row labels
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 1
     - 1 read, 1 write
   * - parent table
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 1
     - one read a cycle on port A (one find step; more while a chain is
       followed), up to 2 writes on port B
   * - object statistics
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - up to 4; none for a pixel of the object updated last, whose record is
       held in a register

Every macro sits behind a wrapper (``sram_512x64``, ``sram_512x32``,
``sram_2p_512x16``) that ties A_DLY (and B_DLY) to 1, registers the read data
next to the macro and holds the BIST pattern generator and comparator. The
label store word holds the label (9 bits), a labeled flag and the range (13
bits). The parent table never writes one address from both ports in a cycle,
and a read of the address being written returns the old value and is not used
by the labeler.

Floorplan
=========

The floorplan follows the data flow from the fabric on the south edge, and is
sized for the starting utilization of 62%. The figures are those of the routed
layout recorded in ``runs/2026-12-22-floorplan.rst``.

.. list-table:: outlines
   :header-rows: 1

   * - outline
     - size
     - note
   * - DET
     - 3,279.4 x 2,230.2 um
     - core 3,264.0 x 2,215.1 um, cells, scan flops and macros over the core
       at 62%
   * - top die
     - about 3,479 x 2,320 um (1.50:1, 8.07 mm2)
     - DET above the always-on strip, the goal is at most 8.35 mm2
   * - always-on strip
     - 80 um high, along the south edge
     - registers, sequencer, clamps and one buffer a port
   * - east and west margins
     - about 100 um a side
     - a VDD_DET and a VSS trunk on TopMetal1 each, in two straps, with their
       spacing

The four line-buffer tiles stand two by two in DET's north-west, three 512x64
macros each, all in R0 or MX with their pins on the bottom edge. In a tile the
upper two macros face each other across a pin channel and the third faces the
lane logic below it. For the northern pair that logic sits in a 200 um band
between the pairs, and for the southern pair in the open south. The pin
channels hold the macros' own registers (read data, write data and the BIST
comparators), and everything else leaves them through the gaps beside the
tiles, 90 um at the outer edges and 150 um between the tiles. The southern
pair's pin channel is 150 um and the northern pair's 100 um, because the
placer draws more of the southern tiles' logic into theirs. A tile still sends
its 192 read bits and takes its 96 write bits in parallel: the plan's
serialization to 32 bits a cycle was only needed for four tiles side by side,
which cannot fit the die goal.

The parent table, the label store and the four statistics macros stand in a
column on the east edge, above the object pins, from the south up: the parent
table and the label store facing each other across the labeler's 250 um band,
then the statistics in two pairs, each pair facing across a 240 um band of its
own. The middle between the tiles and the column stays open from the south
edge to the north edge. range_cfar, peak_pick and the object logic fill it and
the south, voxel_in sits under the voxel pins, and det_ctrl in the south-west
corner beside the registers in the strip. Only the macros and pins are placed
by script; the placer finds the rest from the connectivity.

DET's stream pins run along its south edge in the fabric's order from x =
1,100 um, so that ``aclk`` (x = 1,908 um), between the voxel and range pins,
enters at the foot of the open middle and the clock tree's first levels run
straight north from it. The control pins (``cfg_``, ``sts_``, reset and scan)
stand at the west end of the same edge.

The core follows from the area at 62%, shaped so that the top's die, which
adds the trunks across and the strip and margins in height, comes out at
1.5:1. The top's trunks are sized from DET's height, so they are set first and
the die around them.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a logic fix after tape-out
needs only the metal and via masks. Each cluster holds ten gates, a flop and
its ties, and DET has one about every 300 um (the integration notes, Spare
cells). A change in the always-on strip lands in the register file or the
power sequencer, so the strip holds a provision beside them, sized so that a
change like release 1.3's (two registers and about 15 gates) fits without
taking over a gate of the logic or touching the pclk trunk:

.. list-table:: the strip's spare provision
   :header-rows: 1

   * - rule
     - value
   * - clusters within 200 um (x plus y) of the register file's mean place
     - at least 2
   * - further clusters within 200 um of the power sequencer's mean place
     - at least 1
   * - spare flops in those clusters
     - at least 4
   * - pclk leaf buffer with a sink free under the fanout limit of 8
     - within 100 um of each of those clusters, 2 free sinks in all

The flow meets it with three clusters at the register file's mean place, one
at the sequencer's and pclk leaves of at most 7 sinks. The two grid clusters
along the strip stay as well.

Power grid
----------

DET's supply pins are the east and west ends (3 um) of its TopMetal1 straps,
where the top's trunks join them, and VSS also has two 28 um pins on its south
edge under the top's two south ground taps. The straps between the ends are
drawn metal, so DET's own drop analysis counts them as the integrated block
sees them, and the two levels' figures add up to the drop of the block. Inside
DET the sideways sheet is TopMetal1 drawn east-west at 12% of the pitch a net
(8% dropped 1.63% with the taps' spread), tied to the rows by Metal4 straps,
and each macro's Metal4 supply pins are crossed by Metal5 straps. The top draws
trunks along the east and west edges from the taps, sized from its 0.3% share
of the drop at 211 mW over DET's height (36 um for the present floorplan), and
keeps about 100 um on each side for a trunk of each net and their spacing.
DET's VSS pins reach the outer trunk on Metal5 bridges under the VDD_DET trunk.

The kit asks for slits in Metal5 and TopMetal1 wider than 30 um, so no supply
shape of either level is: each trunk is two straps with a 4 um slit, joined
at every DET pin row and tap, the bridges are 24 um high, the tap pads and
DET's south VSS pins 28 um wide. A trunk tap stands midway between two of DET's pin rows of its
net. DET's two south VSS pins are 28 um wide.

.. list-table:: static drop at the workload's power (195.6 mW), release run
   :header-rows: 1

   * - level
     - VDD_DET
     - VSS
     - VDD_AO
     - limit
   * - DET, sign-off's ir check, fed at its pin ends
     - 0.84%
     - 0.70%
     -
     - 1.3%
   * - top, sign-off's ir check
     - 0.09%
     - 0.19%
     - 0.09%
     - 0.3%
   * - top trunks, the flow's estimate at 211 mW
     - 0.30%
     - 0.62%
     - 0.30%
     - 0.3%

Sign-off's ir check at the top reads VDD_DET at one point of DET, while the
flow's own estimate draws DET's current at its pin ends along both edges and
reads more on every net, so the block's figure per rail adds the larger of the
two top figures to DET's. At
1.25 times the workload's power static drop scales with the current: VDD_DET
(0.84% + 0.28%) x 1.25 = 1.39%, VSS at most (0.70% + 0.57%) x 1.25 = 1.59%,
and VDD_AO under 0.4%, each against the requirement's 2%. Averaged over each
bench run the workload draws the most on both rails
(``runs/2026-12-22-run-power.rst``). Memory BIST runs its macros in groups so
that no group draws more than the workload (Memory BIST above).

Timing budgets
==============

Clock to read data of the macros is 6.42 to 6.56 ns at the slow corner. With
the 0.2353 ns uncertainty, a 5% derate (6.89 ns) and a scan flop's 0.32 ns
setup, the read path leaves about 0.4 ns for wire and skew, so the macros get
their own clock branch about 0.4 ns ahead of their registers. That early branch
also covers the macros' input hold of 0.3 to 0.4 ns at the fast corner.

.. list-table:: port budgets at the top
   :header-rows: 1

   * - path
     - outside
     - inside
   * - stream inputs and both TREADYs in
     - 3.1 ns
     - 4.5 ns to the first register at DET's edge, through one strip buffer
   * - range map and s_axis_tready
     - 3.5 ns
     - 4.1 ns from DET's edge register through one clamp gate
   * - object records
     - 3.9 ns
     - 3.7 ns
   * - APB
     - 9 ns
     - 10.4 ns

DET's own port budgets follow from the top's, with 0.6 ns for the strip (port
buffer or clamp gate and the wire to DET's edge):

.. list-table:: DET port budgets
   :header-rows: 1

   * - DET ports
     - input delay
     - output delay
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``, ``m_range_tready``, ``m_obj_tready``
     - 3.7 ns
     -
   * - ``s_axis_tready``, ``m_range_``
     -
     - 4.1 ns
   * - ``m_obj_``
     -
     - 4.5 ns
   * - ``cfg_``, ``sts_ack``
     - bounded to one aclk period (crossing)
     -
   * - ``sts_``
     -
     - bounded to one aclk period (crossing)

The top has no aclk register of its own, so its stream budgets count from the
edge at the ``aclk`` port, and the top times DET through DET's Liberty view,
whose arcs start at DET's ``aclk`` pin and include DET's clock insertion (1.7
to 1.9 ns at the slow corner). DET's stream and scan budgets in the table
above therefore count from the edge at DET's ``aclk`` pin too (pin timing),
not from the mean clock arrival at DET's registers, and the insertion delay
comes out of them inside DET:

* an output register's clock arrival, clock to output and the wire to the
  pin must fit in 7.843 - 0.2353 - 4.5 = 3.1 ns (object records) or 3.5 ns
  (range map, ``s_axis_tready`` and ``scan_out``) after the pin's edge;
* an input may change at the pin's edge (minimum 0), before the registers'
  clock has arrived, so hold on the input paths is repaired inside DET, with
  delay cells near its pins, rather than in the always-on strip.

The first top-level pass, on DET's views built with budgets counted from the
mean arrival, missed setup by up to 0.92 ns on DET's outputs and needed hold
delay cells in the strip (record ``runs/2026-12-21-top-route.rst``); the record
``runs/2026-12-21-second-pass.rst`` gives the pass on the budgets above.

Scan costs about 0.18 ns a path at the slow corner.

Port paths carry the whole clock insertion, which sign-off's wire capacitance
(1.12 times nominal at the slow corner) and Liberty lengthen along with the
data wires, while inside a level the insertion cancels. The ECO therefore
repairs every output port to its budget less a margin, 0.15 ns in DET and
0.10 ns at the top, where register paths keep the common 0.08 ns target. The
strip's share of the budgets includes the clock feed from the ``aclk`` port to
DET's pin: the buffer there (the wrapper's cell) is sized 16 by the top's
clock tree stage, since at size 4 it took 0.26 ns at the slow corner to drive
DET's pin and root. Record ``runs/2026-12-22-port-paths.rst``.

RTL freeze
==========

The RTL was first frozen at commit 22908d2, after the first routed pass of the
partition and the reset and power-off simulations of the netlists. A later
change to ``rtl/`` needs a reason from a report, a review or a failing test,
named in its commit.

The freeze was reopened for five changes up to commit 1197641, release 2.0's
freeze, for release 3.0's clock gating at commit 1775600, for release 3.1's
view of ``aresetn`` in the strip at commit 1b70386, and for release 3.2's
wrapper around the flop that samples it, which stands at commit 6bd5f1f:

.. list-table:: changes after the first freeze
   :header-rows: 1
   :widths: 14 86

   * - commit
     - change and reason
   * - d6758e1
     - peak_pick selects its FIFO entries by compare. The head read indexed
       nine entries with a 4-bit pointer, which synthesis reported as a read
       past the array's end, and equivalence had to take that x as a don't-care.
       An assertion now holds both pointers in range.
   * - b1f0686
     - pwr_seq keeps the strip's ``aresetn`` synchronizer in ``test_mode``. Taken
       straight from the port, a pulse between two pclk edges was missed and
       left STATUS.DRAINED at 0 until ``presetn``.
   * - 95f06b0
     - apb_regs gains IRQ_STATUS[5] OVERFLOW and IRQ_ENABLE[5] (release 1.3),
       so that the driver learns of lost objects from the interrupt alone. The
       change is made in the metal layers of release 1.2 (interface document
       and integration notes, Release 1.3 metal-only ECO).
   * - 6dfbd99
     - mbist runs the macros in three groups on a command bus each, and every
       fail bit is set at the start (release 2.0). With all 18 macros at once
       BIST drew about 1.47 times the workload's power, and a sequencer that
       skipped a group or a background passed the locked bench (design
       review R2).
   * - 1197641
     - mbist folds each bus into a signature checked at the end of the run,
       in place of the operation count that the review of the change showed
       blind to a group run twice (B1); apb_regs sets BIST_FAIL at an
       accepted start (B3) and drops ``cfg_bist`` with ``aresetn`` (B4).
   * - d2bc9df, cb1fd8c, 72570d9
     - Each line-buffer tile, range_cfar and peak_pick behind a clock gate of
       their own (release 3.0, Clock gating). At release 2.0 an idle DET drew
       131 mW, 65.6% of the workload's power, because every register took
       aclk in every cycle. range_cfar's ``swept`` is cleared on the edge
       before each sweep, as the free clock had cleared it between pixels.
   * - 766b069, f52cb57, 3aa2771
     - object_out's record buffer, object_stats and the labeler (two gates)
       behind clock gates, with enables that take each unit's own idle flag
       (review findings G2, G3).
   * - 317b07a, e455d75
     - Each SRAM wrapper's read register and BIST registers behind gates of
       their own, its BIST operation pins reset (S1), and its own signature of
       the operations at its macro's BIST pins, so that a wrapper cut from its
       bus or behind a closed gate fails (release 2.0 review finding B9; G1,
       G7, G8).
   * - 73a2c9d, 9ebf83e
     - voxel_in's step bus was put behind a gate and taken back out: its
       credits and counters must stay free (G6), and the step bus alone saved
       140 flops for one more enable that a stuck-open mutant can take (S3).
   * - 281dc2b, e93623b
     - The strip's register file behind four gates whose enables are every
       condition that loads them (S5); ``sts_ack`` and ``irq`` stay free (G4,
       G5). The two gates over registers that reset to 1 open in reset.
   * - 1b70386
     - The strip's registers see ``aresetn`` through one pclk flop that
       samples its synchronizer, DET holds ``sts_data`` through its reset,
       ENABLE and the BIST request reach DET only while the strip sees DET out
       of reset, and a write that clears ENABLE clears STATUS.DRAINED
       (release 3.1). The raw view fed the sequencer's next state and the
       register file's capture, so a fall at a pclk edge could skip CLOSED and
       leave ENABLE set, or take half a status word, and with ENABLE kept set
       through ``aresetn`` a stop found DRAINED already 1.
   * - 6bd5f1f
     - The flop that samples the strip's ``aresetn`` synchronizer is the
       ``sync_1ff`` wrapper (release 3.2). pwr_seq had instantiated the kit's
       flop itself, the one kit cell of the RTL outside a wrapper. The
       synthesized netlist changes only in the flop's name.

The outcome of a status word in ``test_mode`` after ``presetn`` was settled in
the interface document without a change to the RTL.

Verification
============

The reference model in ``model/`` is exact at the three streams for a given
configuration and input stack. It writes the bench's stimulus and expected
outputs into ``tests/cases/``. The top-level bench ``hcfar_tb`` checks the
range map, the object records and the registers against it. Its workload run
is a full-rate fog-backscatter stack, most voxels over threshold and the
labeler merging without pause, and prints ``FIGURE cycles_per_kpixel N`` and
``FIGURE labeler_stalls N``.

The power-off simulation runs both levels' netlists with every output of
``u_det`` forced unknown while VDD_DET is down or any clamp is closed. While
DET is off, no output of ``hcfar`` and no strip flop may be unknown, and every
output that DET drives must read 0. After each power-up the ``small`` case and
then the ``workload`` case must pass against the reference model.

The clock gates are verified by the benches' own outcomes and by what is bound
beside them. The idle bench ``hcfar_idle_tb`` runs a stack, 24 us with
CTRL.ENABLE set and no beat, a stack, 24 us with ENABLE clear, a stack, and 24
us with DET off and the APB idle, and prints each idle window as figures that
the power configurations name. Its other runs take a stack after a BIST run cut
by ``aresetn`` 100 us into group 1, and a stack after power-up, each against
the model, four-state from an unknown start. Probes bound into ``hcfar_det``
beside the top bench (``tb/hcfar_gate_probe.sv``, ``tb/hcfar_tb_gate_probe.sv``)
count each unit gate's open cycles and fail a gated clock that pulses while
its enable is low. In all 12 runs of the top bench every unit gate was closed
in every cycle in which DET was drained with no beat offered.

The strip's view of ``aresetn`` has two benches of its own. The DRAINED bench
``hcfar_drained_tb`` (``make sim-drained``) runs a stop after an ``aresetn``
pulse with ENABLE kept set, 204 orders of the write that clears ENABLE against
an ``aresetn`` pulse, each followed by a stack against the model, and short
``aresetn`` pulses in a BIST run, after which DET must not start the run
again. A
simulation cannot show a flop sampling a changing input, so the sampling bench
``hcfar_aresetn_tb`` (``make sim-aresetn``) runs the strip's synthesized
netlist with cell models of its own: a flop or clock gate whose input changed
just before a pclk edge takes the old or the new value on its own. Its 64
trials of each run drop ``aresetn`` at such an edge, once in a power-down held
in STOPPING and once as the strip takes a status word, and check that CLOSED
is passed, ENABLE cleared and no word taken in part. Both benches fail on
release 3.0's RTL (``make sim-drained-before``, ``make sim-aresetn-before``).
