==========================
Haworthia-CFAR interface
==========================

This document gives everything that can be seen at the ports of the top level
``hcfar`` and of the detector partition ``hcfar_det``: the ports, the pin order
on the south edge, the register map and the outcome wherever two requests can
meet on one address or resource. The behaviour behind the ports is in the
specification.

Top-level ports
===============

All stream ports are on ``aclk``, all APB ports and the power handshake on
``pclk``. Both resets are asserted low and asynchronously, and are released
through synchronizers.

.. list-table:: hcfar ports
   :header-rows: 1
   :widths: 24 6 8 10 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``aclk``
     - in
     - 1
     -
     - core clock, 127.5 MHz (7.843 ns)
   * - ``aresetn``
     - in
     - 1
     - async
     - core reset, low active; resets DET only
   * - ``s_axis_tdata``
     - in
     - 96
     - aclk
     - eight 12-bit voxels, voxel j in bits 12j+11 to 12j
   * - ``s_axis_tvalid``
     - in
     - 1
     - aclk
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - aclk
     - beat accepted when high together with TVALID
   * - ``s_axis_tlast``
     - in
     - 1
     - aclk
     - last beat of a row
   * - ``s_axis_tuser``
     - in
     - 1
     - aclk
     - first beat of a stack
   * - ``m_range_tdata``
     - out
     - 32
     - aclk
     - range map word, one per pixel
   * - ``m_range_tvalid``
     - out
     - 1
     - aclk
     - word valid
   * - ``m_range_tready``
     - in
     - 1
     - aclk
     - receiver ready
   * - ``m_range_tlast``
     - out
     - 1
     - aclk
     - last word of a row (pixel 511)
   * - ``m_range_tuser``
     - out
     - 1
     - aclk
     - first word of a stack (row 0, pixel 0)
   * - ``m_obj_tdata``
     - out
     - 128
     - aclk
     - object record beat or stack trailer
   * - ``m_obj_tvalid``
     - out
     - 1
     - aclk
     - beat valid
   * - ``m_obj_tready``
     - in
     - 1
     - aclk
     - receiver ready
   * - ``m_obj_tlast``
     - out
     - 1
     - aclk
     - stack trailer (the last beat of a stack's packet)
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``aclk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, low active; resets registers and the power sequencer
   * - ``paddr``
     - in
     - 12
     - pclk
     - byte address; bits 1 to 0 are ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - pclk
     - APB control (AMBA APB protocol, version 2.0 with PREADY and PSLVERR)
   * - ``pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - read data, zero outside a read's access phase
   * - ``pready``
     - out
     - 1
     - pclk
     - low only while the register file is in reset
   * - ``pslverr``
     - out
     - 1
     - pclk
     - refused access (see the register map)
   * - ``irq``
     - out
     - 1
     - pclk
     - interrupt, high while any enabled IRQ_STATUS bit is set
   * - ``det_pwr_req``
     - out
     - 1
     - pclk
     - request to the board's load switch to supply VDD_DET
   * - ``det_pwr_ack``
     - in
     - 1
     - async
     - VDD_DET good, from the load switch
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: reset synchronizers of the registers and DET bypassed, clamps open,
       ``det_pwr_req`` held high
   * - ``scan_in``
     - in
     - 17
     -
     - chain inputs; bits 15 to 0 feed DET's chains, bit 16 the always-on chain
   * - ``scan_out``
     - out
     - 17
     -
     - chain outputs, numbered as ``scan_in``

Pin order
=========

The long south edge faces the ISP fabric. Its pins follow the fabric's order
from west to east, and the pin script reads the table below row by row. A bus
is placed from its top bit down. Groups are separated by one empty pin slot.

.. list-table:: south edge, west to east
   :header-rows: 1
   :widths: 8 30 14 48

   * - order
     - pins
     - group
     - note
   * - 1
     - ``s_axis_tdata[95:0]``
     - voxel input
     - top bit first
   * - 2
     - ``s_axis_tlast``
     - voxel input
     -
   * - 3
     - ``s_axis_tuser``
     - voxel input
     -
   * - 4
     - ``s_axis_tvalid``
     - voxel input
     -
   * - 5
     - ``s_axis_tready``
     - voxel input
     -
   * - 6
     - ``aclk``
     - core clock
     -
   * - 7
     - ``aresetn``
     - core clock
     -
   * - 8
     - ``m_range_tdata[31:0]``
     - range map
     - top bit first
   * - 9
     - ``m_range_tlast``
     - range map
     -
   * - 10
     - ``m_range_tuser``
     - range map
     -
   * - 11
     - ``m_range_tvalid``
     - range map
     -
   * - 12
     - ``m_range_tready``
     - range map
     -
   * - 13
     - ``m_obj_tdata[127:0]``
     - object records
     - top bit first
   * - 14
     - ``m_obj_tlast``
     - object records
     -
   * - 15
     - ``m_obj_tvalid``
     - object records
     -
   * - 16
     - ``m_obj_tready``
     - object records
     -

The west edge holds, from south to north, the scan ports (``scan_en``,
``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``), the power handshake
(``det_pwr_req``, ``det_pwr_ack``) and the APB (``pclk``, ``presetn``,
``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``,
``prdata[31:0]``, ``pready``, ``pslverr``, ``irq``). The supply taps on
TopMetal1 are VDD_DET (two east, two west), VDD_AO (four south) and VSS (two
east, two west, two south).

Detector partition ports
========================

``hcfar_det`` has the stream ports of the top under the same names, plus the
ports below. Its stream pins sit on its south edge in the fabric's order, and
the control pins (``cfg_``, ``sts_``, reset and scan) on the west end of the
same edge, facing the registers in the always-on strip.

.. list-table:: hcfar_det ports besides the streams
   :header-rows: 1
   :widths: 24 6 8 10 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``aclk``
     - in
     - 1
     -
     - core clock
   * - ``det_rst_n``
     - in
     - 1
     - async
     - DET reset, low active: ``aresetn`` and the sequencer's DET reset
   * - ``cfg_enable``
     - in
     - 1
     - pclk
     - CTRL.ENABLE, synchronized in DET
   * - ``cfg_stop``
     - in
     - 1
     - pclk
     - power-down request from the sequencer, synchronized in DET
   * - ``cfg_bist``
     - in
     - 1
     - pclk
     - BIST request level, synchronized in DET; taken while DET is idle
   * - ``cfg_rows``
     - in
     - 9
     - pclk
     - rows per stack, 1 to 480
   * - ``cfg_mode``
     - in
     - 2
     - pclk
     - 0 CA, 1 GO, 2 SO
   * - ``cfg_ref``
     - in
     - 4
     - pclk
     - reference cells per side N, 1 to 8
   * - ``cfg_guard``
     - in
     - 3
     - pclk
     - guard cells per side G, 0 to 4
   * - ``cfg_factor``
     - in
     - 16
     - pclk
     - threshold factor F, unsigned 8.8
   * - ``cfg_range_step``
     - in
     - 13
     - pclk
     - labeler range step in 1/256 slice
   * - ``sts_req``
     - out
     - 1
     - aclk
     - status request of the four-phase handshake
   * - ``sts_data``
     - out
     - 96
     - aclk
     - status word, stable while ``sts_req`` is high
   * - ``sts_ack``
     - in
     - 1
     - pclk
     - status acknowledge, synchronized in DET
   * - ``sts_stopped``
     - out
     - 1
     - aclk
     - DET has completed a power-down request (level)
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     -
     - DET's 16 chains

The ``cfg_`` buses change only while DET is drained and disabled, so DET
copies them when it starts with ``cfg_enable`` high, without a synchronizer
of their own.

Status word
-----------

.. list-table:: sts_data
   :header-rows: 1
   :widths: 14 14 72

   * - bits
     - field
     - meaning
   * - 0
     - ``drained``
     - DET is disabled and every output of the last stack has left
   * - 1
     - ``ev_stack``
     - this status ends a stack (its trailer has left)
   * - 2
     - ``ev_bist``
     - this status ends a BIST run
   * - 3
     - ``ev_drain``
     - this status reports the end of a stop request
   * - 4
     - ``stack_cut``
     - the last stack was cut short
   * - 5
     - ``frame_error``
     - the last stack had a framing error
   * - 6
     - ``bist_pass``
     - the last BIST run found no fault
   * - 7
     - reserved
     - 0
   * - 25 to 8
     - ``bist_fail``
     - one fail bit a macro (order in the specification)
   * - 43 to 26
     - ``objects``
     - object records sent in the last stack
   * - 61 to 44
     - ``overflow``
     - detected pixels left unlabeled in the last stack
   * - 93 to 62
     - ``stalls``
     - labeler stall cycles in the last stack
   * - 95 to 94
     - reserved
     - 0

Register map
============

Registers sit in the always-on strip and are 32 bits wide. Unmapped addresses
read as zero and answer with PSLVERR. Fields not listed read as zero and
ignore writes. An access completes in the APB's two cycles (no wait state),
except while the register file is in reset, when PREADY stays low.

.. list-table:: registers
   :header-rows: 1
   :widths: 9 16 9 14 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0
     - [0] ENABLE
   * - 0x004
     - ``ROWS``
     - RW
     - 0x1E0
     - [8:0] rows per stack, 1 to 480
   * - 0x008
     - ``CFAR``
     - RW
     - 0x214
     - [3:0] N, 1 to 8; [6:4] G, 0 to 4; [9:8] MODE (0 CA, 1 GO, 2 SO)
   * - 0x00C
     - ``FACTOR``
     - RW
     - 0x0400
     - [15:0] threshold factor F, unsigned 8.8 (reset 4.0)
   * - 0x010
     - ``RANGE_STEP``
     - RW
     - 0x100
     - [12:0] labeler range step in 1/256 slice (reset 1.0 slice)
   * - 0x014
     - ``POWER``
     - RW
     - 0x0
     - [0] DET_ON: 1 requests power-up, 0 power-down
   * - 0x018
     - ``POWER_STATE``
     - RO
     - 0x0
     - [2:0] sequencer state (0 OFF, 1 WAIT_ACK_LOW, 2 WAIT_ACK, 3 OPEN, 4 ON, 5 STOPPING, 6 CLOSED)
   * - 0x01C
     - ``BIST``
     - W
     - 0x0
     - [0] START, write 1 to start BIST
   * - 0x020
     - ``STATUS``
     - RO
     - 0x1
     - [0] DRAINED, [1] BIST_DONE, [2] BIST_PASS, [3] STACK_CUT, [4] OVERFLOW, [5] FRAME_ERROR
   * - 0x024
     - ``BIST_FAIL``
     - RO
     - 0x0
     - [17:0] fail bit a macro; all ones from a BIST start until the run's
       status word
   * - 0x028
     - ``OBJECTS``
     - RO
     - 0x0
     - [17:0] object records of the last stack
   * - 0x02C
     - ``OVERFLOW``
     - RO
     - 0x0
     - [17:0] unlabeled detected pixels of the last stack
   * - 0x030
     - ``STALLS``
     - RO
     - 0x0
     - [31:0] labeler stall cycles of the last stack
   * - 0x034
     - ``IRQ_STATUS``
     - W1C
     - 0x0
     - [0] STACK_DONE, [1] BIST_DONE, [2] DRAINED, [3] POWER, [4] FRAME_ERROR,
       [5] OVERFLOW
   * - 0x038
     - ``IRQ_ENABLE``
     - RW
     - 0x0
     - as IRQ_STATUS
   * - 0x03C
     - ``ID``
     - RO
     - 0x48434641
     - identification ("HCFA")

STATUS.DRAINED follows every status word that DET sends. STACK_CUT, OVERFLOW,
FRAME_ERROR, OBJECTS and STALLS change only with a word that carries
``ev_stack``, and BIST_DONE, BIST_PASS and BIST_FAIL only with one that
carries ``ev_bist``. An accepted BIST start clears BIST_DONE and BIST_PASS
and sets every bit of BIST_FAIL, so a run that ends without its status word
reads as failed.
Writes to read-only registers are ignored without PSLVERR, and BIST reads as
zero. An interrupt event wins over a W1C clear of the same bit in the same
cycle. STATUS.DRAINED is also cleared by the strip itself by a write that
changes ENABLE, from 0 to 1 or from 1 to 0; a write of the value that ENABLE
already holds leaves it. The strip sets DRAINED while it sees DET held in reset
by aresetn and when the sequencer closes the clamps, and these win over a write
in the same cycle. BIST_DONE
stays set once a BIST run has ended, until the next start. IRQ_STATUS bits are
set by the status word's events (STACK_DONE by ``ev_stack``, BIST_DONE by
``ev_bist``, DRAINED by ``ev_drain``, FRAME_ERROR by ``ev_stack`` with
``frame_error``, OVERFLOW by ``ev_stack`` with an overflow field that is not
zero) and by the sequencer reaching ON or OFF (POWER). OVERFLOW is set by the
same word that sets STATUS.OVERFLOW, so the driver need not read STATUS after
each STACK_DONE to learn that a stack lost objects. Bits 31 to 6 of
IRQ_STATUS and IRQ_ENABLE read 0. ``irq`` is registered: it follows a change of
IRQ_STATUS or IRQ_ENABLE one pclk cycle later, for every bit alike. IRQ_STATUS
and IRQ_ENABLE are always-on registers, so their bits keep their values while
DET is off.

Access rules
------------

.. list-table:: refused writes (PSLVERR, register unchanged)
   :header-rows: 1
   :widths: 30 70

   * - write
     - refused when
   * - ROWS, CFAR, FACTOR, RANGE_STEP
     - ENABLE is 1, or STATUS.DRAINED is 0, or the value is out of range
       (ROWS 0 or over 480, N 0 or over 8, G over 4, MODE 3), judged on the
       fields alone; other bits are ignored
   * - CTRL with ENABLE 1
     - STATUS.DRAINED is 0 while ENABLE is 0 (a stop request still in
       progress), or POWER_STATE is not ON, or BIST is running
   * - BIST with START 1
     - ENABLE is 1, STATUS.DRAINED is 0, POWER_STATE is not ON, or BIST is
       already running
   * - POWER
     - never refused. DET_ON cleared in WAIT_ACK_LOW or WAIT_ACK returns the
       sequencer to OFF at once; any other change is taken when it reaches ON
       or OFF

Clearing ENABLE is a request to stop. It is always accepted and clears
STATUS.DRAINED, and DET reports the end of the stop with a status word whose
``drained`` bit is set, which sets DRAINED again.

Where requests meet
-------------------

.. list-table:: outcomes
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - configuration write while enabled
     - refused with PSLVERR; the register keeps its value
   * - ENABLE cleared in mid-stack
     - DET stops accepting beats. If every beat of the stack was already
       taken, the stack completes normally (flush pass, records, trailer).
       Otherwise it is cut short: the range words and records already made
       leave, the trailer carries STACK_CUT, and DRAINED is reported after it
   * - ENABLE set again before DRAINED
     - refused with PSLVERR
   * - BIST started while streaming or not drained
     - refused with PSLVERR
   * - power-down during a stack
     - as ENABLE cleared in mid-stack; then the clamps close, DET's reset is
       asserted and ``det_pwr_req`` falls
   * - power-down during a BIST run
     - taken when the run has ended (up to 241 us): POWER_STATE stays
       STOPPING, the run's status word sets BIST_DONE and its results, then
       the clamps close
   * - aresetn during a BIST run
     - the run ends at once without a status word: BIST_DONE stays 0 and
       BIST_FAIL reads all ones; DET does not start it again after the reset
   * - presetn during a BIST run
     - functional mode: as presetn alone below, every register reads its reset
       value. In test_mode DET keeps running, and the run's status word waits
       until the sequencer is ON again, as the DRAINED word does
   * - presetn alone during a stack
     - the sequencer returns to OFF at once: the clamps close, every DET
       output reads 0 (streams end without TLAST), DET is held in reset and
       the stack is lost. Integration keeps presetn asserted only with the
       stream receivers in reset
   * - aresetn alone during a stack
     - DET is cleared, all TREADY and TVALID drop, the stack is lost;
       registers and the last status keep their values. The strip sets
       STATUS.DRAINED; DET sends no status word, so IRQ_STATUS.DRAINED is not
       set by aresetn
   * - aresetn pulse shorter than a pclk cycle, in func or ``test_mode``
     - as a longer aresetn: DET is cleared and STATUS.DRAINED reads 1
       (timing in the specification's reset section)
   * - status word in ``test_mode``
     - taken as in func, only while POWER_STATE reads ON or STOPPING and
       aresetn has been seen high. After presetn in ``test_mode`` the
       sequencer is OFF while DET stays supplied, unclamped and out of
       reset, so DET's request waits unanswered: STATUS reads 0x1, and the
       result registers and IRQ_STATUS keep their reset values. A running
       DET takes the ENABLE cleared by presetn as a stop, ends its streams
       as for ENABLE cleared in mid-stack and raises a DRAINED word, which
       waits too. The strip takes a waiting word once the sequencer reaches ON
       again (in ``test_mode`` that needs ``det_pwr_ack`` to fall and rise,
       since ``det_pwr_req`` stays high), and the word is lost if DET is
       reset first, by aresetn or by leaving ``test_mode`` with the
       sequencer OFF
   * - stack end and stop end together
     - one status word or two, so IRQ_STATUS.STACK_DONE and DRAINED may be
       set in the same pclk cycle or in two
   * - both outputs stalled
     - DET stops accepting beats once its queues are full; no word or record
       is lost, and the input resumes when the output whose queue is full
       moves again
   * - both ports of the parent table on one address
     - never a write from both; a read of an address written in the same
       cycle returns the old value and is not used by the labeler
   * - APB access in the first cycle after presetn
     - PREADY is low until the register file leaves reset, then the access
       completes normally
   * - APB access in the first cycle after aresetn
     - completes normally; aresetn resets no register
   * - stream beat in the first cycle after aresetn
     - not accepted: TREADY stays low until DET has left reset and is enabled
   * - POWER written during a power-up or power-down
     - DET_ON cleared in WAIT_ACK_LOW or WAIT_ACK returns the sequencer to OFF
       at once; any other change is taken when it reaches ON or OFF
