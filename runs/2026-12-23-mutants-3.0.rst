======================================
Mutant survivors of the gated RTL, 3.0
======================================

Sign-off's mutant check on the clock-gated RTL of release 3.0 (RTL at 1775600)
left seven survivors by the design's own bench, which is what binds at a
release. Both levels stay above their bars (DET 29 of 30 and 18 of 20, the top
27 of 30 and 19 of 20). Two of the survivors are release 2.0's and keep their
proofs in ``make formal`` (DET 101, ``peak_res_down``, and the top's 26,
``voxel_in_rows``). This record answers the five new ones. The reports read
are those of ``build/so_mut_det`` and ``so_mut_top``:

.. code-block:: text

   survivor 11 (all): rtl/sram_512x32.sv:71: u_labeler.u_label_store.bist_clear is never reset
   survivor 97 (control): rtl/sram_512x64.sv:81: g_tile[3].u_tile.g_macro[1].u_sram.bist_men is never reset
   survivor 20 (all): rtl/clock_gate.sv:9: u_det.g_tile[0].u_tile.g_macro[0].u_sram.u_bist_gate.test_en inverted at pin SCE of u_det.g_tile[1].u_tile.g_macro[0].u_sram.u_bist_gate.u_gate
   survivor 29 (all): rtl/range_cfar.sv:291: bit 8 of a constant inverted in 'if (guard == 3'(g)) begin', in the logic of u_det.u_range_cfar.s1_lag (Yosys's $mux, pin A, bit 8 of 20)
   survivor 92 (control): rtl/labeler.sv:908: u_det.u_labeler.set_new stuck at 1

The RTL and the locked benches are unchanged. Each new test below is a make
target in ``mk/unit.mk`` that builds its own copies of the RTL or netlist and
fails when a copy does not end as expected.

Summary
=======

.. list-table::
   :header-rows: 1
   :widths: 8 30 24 38

   * - survivor
     - mutation
     - changes an output
     - answer
   * - DET 11
     - label store's ``bist_clear`` without reset
     - no
     - ``make unit-mbist-mutants``: the mbist bench's reset check fails on the copy
   * - DET 97
     - a tile wrapper's ``bist_men`` without reset
     - no port, but ``A_BIST_MEN`` of the macro
     - ``make unit-mbist-mutants``: the mbist bench's reset check fails on the copy
   * - top 20
     - ``SCE`` of one wrapper's BIST clock gate inverted
     - not at the RTL's ports, yes in scan shift of the netlist
     - ``make sim-scan-mutant``: chains 12 and 13 stay unknown
   * - top 29
     - ``s1_lag`` default with bit 8 set
     - no, only for a guard of 5 to 7
     - argument, resting on the ``apb_guard`` proof
   * - top 92
     - ``set_new`` stuck at 1
     - no, as argued below
     - argument, with ``make labeler-root-check`` on the locked bench's twelve runs

BIST pin registers without reset (DET 11 and 97)
=================================================

Both registers load from their group's command bus on the wrapper's gated BIST
clock, and both mutants leave only the value after power-up or after aresetn
unknown. Every run starts with one clear cycle, and the edge that opens the
gate loads the clear command while the registers still hold their old values.
A stale ``bist_clear`` of 1 then clears ``sticky_fail`` and ``signature``,
which the reset has already cleared. A stale ``bist_men`` of 1 folds one
extra word into the signature at that edge, and the clear on the next edge
wipes it. Outside a run the macro model takes every pin from the functional
port while ``A_BIST_EN`` is low, so a ``bist_men`` left at 1 reaches no
read data. Neither mutant changes a port of DET.

They still break the rule that every register that drives a macro pin or must
read a known value when its gate first opens has DET's reset. The mbist unit
bench checks exactly that, before the first clock edge with every flop
starting at 1. ``make unit-mbist-mutants`` drops the one reset line from a
copy of the wrapper and builds the bench as the first ``unit-mbist`` run:

.. code-block:: text

   [2000] %Error: mbist_tb.sv:167: Assertion failed in mbist_tb.check: wrapper flags of macros 01000 set in reset before any clock edge
   unit-mbist-mutants label_store_clear_unreset (bist_clear in sram_512x32.sv unreset): killed
   [2000] %Error: mbist_tb.sv:167: Assertion failed in mbist_tb.check: BIST pins of macros 3cfff up in reset before any clock edge
   unit-mbist-mutants tile_men_unreset (bist_men in sram_512x64.sv unreset): killed

The copy of ``sram_512x64`` drops the reset in every instance, not in tile 3's
macro 1 alone, so all sixteen 512x64 macros show (3cfff). Bit 10, tile 3's
macro 1, is among them, and the bench reads each macro's pins separately. The
clean RTL passes the same build (``make unit-mbist``, 106 checks, 0 failed).
Logs are in ``build/unit/mutants``.

Seen failing: the same target on a copy without the reset of the tiles'
``bist_wen`` reports ``SURVIVED`` and fails, and on a register name that is
not in the file it stops before building.

Test enable of a BIST clock gate inverted (top 20)
===================================================

In functional mode ``scan_en`` is 0, so the mutated gate is always open and
its wrapper's BIST registers take the free clock, as in release 2.0. The
gate's enable is open in every cycle in which the command, operation and
compare registers load anything but zero, and the bus is all zeros outside its
group's run, so those registers hold the same values either way. Only the
address, pattern and expected bits may differ after a run, and they reach a
macro pin only while ``A_BIST_EN`` is high and the compare only while
``check_read`` is, after the next run has reloaded them. No port of the RTL
changes. At the RTL, scan mode has no chains, and the same holds there.

In the netlist the flops behind the gate are scan flops, and in shift the
mutated gate follows its functional enable, which is made from other flops on
the chains. ``make sim-scan-mutant`` inverts ``SCE`` of
``g_tile[1].u_tile.g_macro[0].u_sram.u_bist_gate.u_gate`` in a copy of DET's
final netlist and runs the scan shift bench on it:

.. code-block:: text

   >     .SCE(~scan_en_tree_1_106524667),
   ERROR: tb/gates/scan_shift_tb.sv:43: 730341.000 ns: chain 12 stays unknown after 18247 shifts
   ERROR: tb/gates/scan_shift_tb.sv:43: 730341.000 ns: chain 13 stays unknown after 18247 shifts
   ERROR: tb/gates/scan_shift_tb.sv:132: scan FAIL: 3 errors
   sim-scan-mutant: SCE of g_tile[1].u_tile.g_macro[0].u_sram.u_bist_gate.u_gate inverted: killed

The netlist was DET's views netlist of the integration build
(``build/flow/hcfar_det/hcfar_det.v``, written from its ECO
database, 18,245 scan flops), given as ``SCAN_MUTANT_NETLIST``. The same bench
on the unchanged netlist passes (``scan PASS: 16 chains, 18245 flops, 64
alternating bits through each``, run by hand with the same command, log in
``build/scan_mutant/scan_clean.log``). Logs of the mutated
copy are in ``build/flow/gates/scan_mutant``. The target
stops before simulating when the named gate has no ``SCE`` pin in the netlist,
which was seen with a gate name that does not exist.

CFAR lagging window default (top 29)
====================================

For each ``s1_lag[k]`` the loop over ``g`` assigns a window prefix when
``guard`` equals ``g``, after a default of zero. The mutated constant is that
default, so the value changes only when ``guard`` matches none of 0 to 4, that
is for a guard of 5, 6 or 7. At the top ``guard`` is DET's configuration
snapshot, which resets to 0 and loads only ``cfg_guard`` from the register
file. ``make formal`` proves that ``cfg_guard`` never exceeds 4 after reset
for any APB master (``apb_guard``), and the copy without the write refusal
fails that proof (``build/formal/summary.txt``, on the same
RTL). So the mutant can't change an output of the top.

At DET alone ``cfg_guard`` is a port and a guard above 4 can reach the CFAR,
but the specification allows 0 to 4 only and the mutant was drawn at the top.
We add no test for the out-of-range guard, because its outcome at DET is not
specified. In scan capture the snapshot flops hold chain data, which no
functional output is checked against.

Label set update with set_new stuck at 1 (top 92)
=================================================

``set_new`` has two readers. It sets the winner's bit in the root set, and it
masks the winner's bit out of the free-label search in the cycle before the
label is in ``written_cur``. It is 0 only on a join, where the winner is the
lowest of the pixel's roots, so the mutant changes state only on a join whose
winner is not already in ``is_root`` or is still in ``free_set``. The
neighbourhood registers take a union's winner in place of its losers, and the
labeler's own assertion ``winner_in_use`` says that a join's winner is never
free, so neither should happen.

We did not prove this. A proof over the labeler would need the parent table's
read data, which a black box leaves free. Instead ``make labeler-root-check``
builds the locked top bench with a checker bound into the labeler
(``tb/unit/labeler_root_check.sv``), which stops on such a join and counts the
rest, and runs the bench's twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - copy
     - joins
     - new labels
     - misses
     - bench
   * - clean RTL
     - 86,909
     - 23,066
     - 0
     - 12 of 12 pass
   * - ``set_new`` stuck at 1
     - 0
     - 109,975
     - 0
     - 12 of 12 pass
   * - new labels kept out of the root set
     - stops
     -
     - 1 or more
     - 12 of 12 fail

In the clean runs the condition under which the mutant differs never arises
over 86,909 joins, so on these runs it changes no register. The mutant's copy
passes as it did in sign-off. The third copy (``tb/unit/labeler_new_root_dropped.sed``)
is the checker seen failing: every run stops at its first such join, ten of
them at ``join winner 0 is_root 0 free 0``. Logs are in
``build/unit/root_check``.

Not checked
===========

- The argument for 92 rests on simulation of the locked bench's runs, not on
  a proof, so an input that makes a join's winner a non-root would kill it
  only through the checker, and none is known.
- The mbist bench's reset check reads ``A_BIST_EN`` and ``A_BIST_MEN`` but not
  ``A_BIST_WEN`` or ``A_BIST_REN``. A copy with the tiles' ``bist_wen``
  unreset passes it (above). That register was not drawn, and the macro model
  ignores the pin while ``A_BIST_EN`` is low.
- The copy for 97 removes the reset in every 512x64 wrapper, not in one.
- ``make sim-scan-mutant`` ran on DET alone, not on the top with all 17
  chains, and on the integration build's netlist rather than one rebuilt in
  this build folder.
- None of the three new targets is in CI. The mutant count at the release is
  unchanged by them, since only the design's own bench counts there.
