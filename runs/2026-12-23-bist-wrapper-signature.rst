=====================================================
BIST wrapper signature, wrapper gates and their reset
=====================================================

Release 2.0's review left finding B9 open: a wrapper cut from its group's
command bus passes the locked benches. mbist folds each bus into a signature,
so it sees its own commands, not what reached the macros. A wrapper that
never compares keeps its sticky fail flop at its start value, which is 0 in
the two-state simulator that runs the benches. Release 3.0 puts the wrappers'
BIST registers behind a clock gate, and a gate that never opens would hide
the same way. Finding S1 of the release 3.0 plan adds that the wrappers'
BIST pin registers had no reset, which behind a closed gate can leave a macro
in BIST mode after power-up or an aresetn in mid-run.

Fix
===

Every wrapper (``sram_512x64``, ``sram_512x32``, ``sram_2p_512x16``) now has
two clock gates, each with ``test_en`` on DET's ``scan_en``, and the macro's
clock pins stay on the free clock.

.. list-table:: flops of one wrapper, from the RTL
   :header-rows: 1
   :widths: 22 42 12 12 12

   * - clock
     - enable
     - 512x64
     - 512x32
     - 512x16 two-port
   * - read gate
     - a read, functional or BIST, at the last edge (``read_issued``)
     - 64
     - 32
     - 32 (both ports)
   * - BIST gate
     - a command on the group's bus (``BC_EN``), or ``bist_en``,
       ``check_macro`` or ``check_read`` set
     - 39
     - 39
     - 42
   * - free
     - ``read_issued``, with reset
     - 1
     - 1
     - 1

Over the 18 wrappers that is 36 gates, 1,088 flops behind read gates, 705
behind BIST gates and 18 free. Release 2.0's wrappers had 1,505 flops, all on
the free clock. The new ones are the 16-bit signature and the read flag in
each wrapper (306 in all). These are RTL counts; the netlist's come with the
next synthesis.

The macro's output changes only after a read, so the read register now loads
once after each read and holds. In the kit's model the output register
``dr_r`` is written only by a read or a write-through, so the gated register
holds the same value in every cycle as release 2.0's register did, and no
user of ``dout`` sees a difference. The users read it only in the cycles
after a read anyway: the tile at ``stage_valid[3]`` of step 0, the labeler's
find capture with ``pa_tag2`` and its label store with ``ls_read[2]``, and the
statistics engine with ``tag2`` of a read. No read register had to stay free.

The operation pin registers (``bist_en``, ``bist_men``, ``bist_wen``,
``bist_ren``, on the two-port table ``bist_a_*`` and ``bist_b_men``), the
clear, the compare flags, the sticky fail flop and the signature take DET's
reset through a new ``rst_n`` input. Address, pattern, expected pattern and
the port select have none, since the macro ignores them while its operation
pins are low and the compare ignores them without ``check_read``.

Each wrapper folds the word at its BIST pins (enable, operation pins,
pattern bits and address, as registered) into a CRC-16 in every cycle with
an operation there, and the group's clear command sets it to zero.
``bist_fail`` is raised by a compare fail, by a signature other than one
whole march's, or while ``bist_en`` is low. mbist takes a group's result
while its bus still carries drain commands, so a working wrapper is then in
BIST mode. Without that last term a wrapper cut after a passing run kept the
earlier run's signature and passed again. mbist is unchanged, and the run is
30,747 cycles (241.2 us) from the start to done, as before.

.. list-table:: signature constants (``rtl/hcfar_pkg.sv``)
   :header-rows: 1
   :widths: 40 20 40

   * - constant
     - value
     - for
   * - ``BIST_WRAPPER_SIGNATURE``
     - 16'h3143
     - both single-port wrappers
   * - ``BIST_WRAPPER_SIGNATURE_2P``
     - 16'hF6DD
     - the parent table, whose last element reads port B

The model computes both (``bist_wrapper_pins`` and ``bist_wrapper_signature``
in ``model/hcfar_model.py``), and ``test_bist_wrapper_signature_in_rtl`` ties
the package's constants to it.

Cut copies on the locked BIST bench
===================================

``make bist-cut-copies`` writes copies of the RTL under ``build/bist_cut`` and
runs the locked ``hcfar_bist_tb`` on each, two-state in Verilator as sign-off
runs the benches. One copy ties the BIST gate enable of group 0's six
wrappers (tiles 0 and 3) to 0, and one ties the label store's command input
to 0. The last copy makes the same cut in release 2.0's RTL (2b8b2fc).

.. code-block:: text

   gates_closed +fault=none: 242434.100 ns: none held: STATUS 00000003, BIST_FAIL 00e07
   gates_closed +fault=none: ERROR 242434.100 ns: none held: BIST_PASS 0, expected 1
   gates_closed +fault=none: ERROR 242434.100 ns: none held: BIST_FAIL 00e07, expected 00000
   label_store_cut +fault=none: 242434.100 ns: none held: STATUS 00000003, BIST_FAIL 01000
   label_store_cut +fault=none: ERROR 242434.100 ns: none held: BIST_FAIL 01000, expected 00000
   release_2.0_label_store_cut +fault=none: 242434.100 ns: none held: STATUS 00000007, BIST_FAIL 00000

.. list-table:: locked BIST bench on the copies (``build/bist_cut_all``, all 12 fault runs)
   :header-rows: 1
   :widths: 40 30 30

   * - copy
     - release 2.0 RTL
     - this RTL
   * - none cut
     - passes (release 2.0)
     - 12 of 12 pass
   * - label store cut from its bus
     - 9 of 12 pass, ``none`` among them; only the three runs that fault
       the label store fail
     - 12 of 12 fail
   * - group 0's BIST gates held closed
     - no gate to hold
     - 12 of 12 fail

The same copies in the four-state simulator (``build/bist_cut_fourstate``)
show release 2.0's cut wrapper as unknown (``BIST_FAIL 0X000``), so a netlist
BIST simulation from unknown flops would have failed where the two-state
bench passed.

Benches
=======

Every run below is on the RTL of e455d75, which the later commits of this
branch leave as it is.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - run
     - result
   * - ``signoff run signoff/hcfar_det.toml -j 2 --only lock,design,bench,coverage``
       (``build/so_bench``)
     - bench 15 of 15, all 12 ``hcfar_tb`` runs pass, 4,000 cycles a kpixel;
       coverage passes with ``hcfar_bist_tb``'s 12 fault runs, each BENCH
       PASS; lines 98.6% and branches 98.4% by the design's own bench
   * - the same for ``signoff/hcfar.toml`` (``build/so_bench_top``)
     - bench 16 of 16; coverage passes with the 12 fault runs, the schedule
       checker's two and the cut bench's four, each BENCH PASS; the cut
       bench reads BIST_DONE 241.40 us after the start write (limit 400 us)
   * - ``make unit-mbist``
     - 193 checks with the schedule checker, 106 in the build with
       ``CUT_WRAPPERS``, both BENCH PASS
   * - ``model/test_model.py``
     - 32 passed

The unit bench now starts every flop at 1 and checks, before the first clock
edge, that no macro's BIST operation pins are up and that every wrapper flag
with a reset (clear, compare flags, sticky fail, read flag, signature) reads
0. The pins are checked again in each mid-run reset. Its second build starts
the flops at random values and leaves out the schedule checker,
which rightly stops at a wrapper without its window, and runs five wrappers
cut from their bus or with their BIST gate held closed, each after a passing
run and one after a reset. Each fails its own bit alone.

Mutants
=======

``signoff run signoff/hcfar_det.toml -j 2 --only mutants`` on the same RTL
(``build/so_mutants``, 605 s) passes both items:

.. code-block:: text

   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   survivor 11 (all): rtl/sram_512x32.sv:71: u_labeler.u_label_store.bist_clear is never reset
   survivor 97 (control): rtl/sram_512x64.sv:81: g_tile[3].u_tile.g_macro[1].u_sram.bist_men is never reset
   survivor 101 (control): rtl/peak_pick.sv:321: 'div_busy && (div_count == LAST_STEP)' inverted as the condition of 'if (div_busy && (div_count == LAST_STEP)) begin', in the logic of u_peak_pick.res_down

The notes give the same figures by the design's own bench alone. Eleven of
the draws fall in the wrappers, nine of them caught by the bist run, among
them a BIST gate enable term (6), the gate's clock (16) and the new
``!bist_en`` term (24). Two are survivors, both a reset taken off a wrapper
flop. The benches start their flops at 0, so a reset to 0 that is missing
cannot show there. Survivor 11 cannot change an output at all: a clear left
at 1 before the gate first opens only clears a signature and a fail flop that
are already 0. Survivor 97 would leave A_BIST_MEN up, which a macro ignores
while A_BIST_EN is low. The better test is the unit bench's reset check,
which starts its flops at 1 and catches both (below); it does not count at a
release. Survivor 101 is not in these lines: it is release 2.0's control
survivor in ``peak_pick``'s ``res_down``, which ``make formal`` proves. The
draw changes with the RTL, so these figures are not comparable one for one
with release 2.0's (27 of 30 and 19 of 20).

Checks seen failing
===================

Each bad input was an edit in the worktree, run and then undone:

* ``bist_fail`` without the ``!bist_en`` term in ``sram_512x64``: the unit
  bench's cut build stops at ``tile 2 macro 0 cut from its bus: fail 3f000
  after group 1 ended, expected 3f040``.
* ``bist_en`` without reset in ``sram_512x64``: ``BIST pins of macros 3cfff
  up in reset before any clock edge`` (18bf6 from random flops). Checked
  three cycles after reset, as first written, this copy passed, because the
  gate opens on ``bist_en`` itself and loads the idle bus.
* ``bist_men`` without reset in ``sram_512x64`` (survivor 97): ``BIST pins
  of macros 3cfff up in reset before any clock edge``.
* ``bist_clear`` without reset in ``sram_512x32`` (survivor 11): ``wrapper
  flags of macros 01000 set in reset before any clock edge``. With flops at
  random values, as first written, seed 1 started this flop at 0 and the
  copy passed, so the first build now starts every flop at 1.
* ``BIST_WRAPPER_SIGNATURE_2P`` one count off: the model test fails with
  ``assert 63196 == 63197``.
* ``make bist-cut-copies`` with all 12 faults ends with ``3 run(s) ended
  other than expected`` and exit 1 (the release 2.0 copy's label store
  faults), and the gate cut on release 2.0's RTL stops with
  ``sram_512x64 BIST gate: expected one '.en      (bist_active),', found 0``.

Not checked
===========

No synthesis, layout, netlist simulation or power run was made on this RTL,
so the flop counts above are the RTL's, the gates' enable timing is not
timed, and the BIST netlist simulation (12 runs) waits for the integrated
build. The wrapper's scan behaviour (both gates open with ``scan_en``) is not
simulated here. The enable terms ``check_macro`` and ``check_read`` are
redundant while mbist sends its seven drain commands, so a mutant that drops
one cannot be seen by any bench.
