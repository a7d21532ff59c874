Power rules and ready figures against the mutant draws
======================================================

The second review left five mutants alive in the draw of ``--seed 2`` and one
in the default draw. Five of the six only add memory accesses or hold a clock
gate open, and the sixth brings ``cfg_in_ready`` back one management cycle
late. None showed at the ports, because the specification said nothing
about when a memory may be enabled, when a gate may be open, or when
``cfg_in_ready`` returns. The specification now has a section on power rules,
the interface specification gives the two ``cfg_in_ready`` figures, and every
bench run checks both (*Testbench vectors*, Checks at the pins).

The memory models report the enable that each memory takes at every edge, so
these checks run the same on the RTL and on the netlists. The clock gates are
kit cells with no model of ours, and sign-off's design check refuses a bench
that binds into the design::

    FAIL  design       13 of 14 items passed, 6 s
            fail bench/inside: 34 places where the bench reaches inside the design:
            tb/iqc_tb_power_monitor.sv:102 bind fakeram_256x64, ...

The gate rules therefore run in ``make power-gates``, an own check that
simulates the same twelve runs on the RTL with probes bound into the gate
cells. That is why the identification gate's mutant still survives the
sign-off draw.

What was run
------------

On commit ``99ab686``, rebased on ``749dccb``:

* ``make test SIGNOFF_THREADS=4 SIGNOFF_OUT=build/signoff/test`` (model
  self-test, then lock, design, bench, mutants and coverage; 6 minutes)
* ``signoff run signoff/iqc.toml --only mutants --seed 2 -j 4 --out
  build/signoff/mutants-seed2`` (4 minutes)
* ``make power-gates``, all twelve runs with their gates checked
* ``signoff run signoff/iqc.toml --only gatesim -j 4 --out build/signoff/gatesim``
  on the synthesized netlist of this RTL and the final netlist of the layout
  built from it (5 minutes, 24 of 24 items). Every one of the 96 runs printed
  its power-rule summary, with the same counts as on the RTL
* each surviving mutation applied by hand to a scratch copy of the RTL, the
  bench built with the simulator of sign-off and run on the workload, and the
  gate mutation also through ``make power-gates``'s files
* ``--only macros`` and ``--only rtl`` on the same netlists, which read the
  memory models through their new model lists: both passed
* ``make reset-sim`` on the RTL and the synthesized netlist: RESET PASS

The lock check had nothing to compare (N/A). The other layout checks and a
whole sign-off run were not part of this record.

Results
-------

.. list-table::
   :header-rows: 1

   * - draw
     - second review
     - now
   * - default, over all modules
     - 30 of 30
     - 30 of 30 (one more proved equivalent and redrawn)
   * - default, control logic
     - 19 of 20, survivor 101 (bank-0 reads)
     - 20 of 20
   * - ``--seed 2``, over all modules
     - 28 of 30, survivors 11 (tap store enable) and 21 (identification gate)
     - 29 of 30, survivor 21
   * - ``--seed 2``, control logic
     - 17 of 20, survivors 100, 105, 110
     - 20 of 20

Line and branch coverage both read 100%. The bench's figures did not move
(``bench_update_cycles`` 708, ``bench_interval`` 5).

.. list-table:: Survivors applied by hand
   :header-rows: 1
   :widths: 34 66

   * - mutation
     - first failure on the workload
   * - bank-0 read enable stuck at 1 (``iqc_sequencer.sv:427``)
     - ``u_fr_mem0: 345 reads in the update pass, expected 192``
   * - tap store enable stuck at 1 (``iqc_sram_64x28.sv:11``)
     - ``u_tap_mem enabled at edge 5 during the core reset sampled low at edge 1``
   * - reference memory enabled in reset (``iqc_sequencer.sv:450``)
     - ``u_ref_mem enabled at edge 5 during the core reset sampled low at edge 1``
   * - DAC reads outside the update pass (``iqc_sequencer.sv:462``)
     - ``u_dac_mem read at edge 879, in the filter pass of the window with E 870``
   * - identification gate held open (``iqc.sv:202``)
     - BENCH PASS in sign-off's bench, which sees no gate; ``make power-gates``:
       ``u_ident_gate open at edge 123, in no window phase, with the tap unit idle``
   * - request held one cycle longer (``iqc_config_mgmt.sv:115``)
     - ``cfg_in_ready low at management edge 42, the response offered at edge 39
       and accepted at edge 40 bring it back at this edge``
   * - core side's hold-off removed (``iqc_config_core.sv``)
     - ``cfg_in_ready high at management edge 16, 19 core edges after the core
       reset ended at core edge 50``

The remaining checks were each seen to fail once on a planted fault:
a 64-cycle hold-off (``still low at management edge 24, the fourth after core
edge 85``), the filter gate closed in reset or held open, the capture staging
gate held open, the precompensator gate held open, a memory model without its
probe (``0 probes found on u_lb_mem``), the bench reporting one slot too many
(``64 writes in the capture, expected 65``), the strobe hidden from the monitor
(``22 writes from edge 1560, strobe 0``) and a sequencer that serves restores
with none asked (``u_tap_mem read at edge 148 with no restore command
outstanding``). The gate faults and the hold-off were run through the files of
``make power-gates``.

Beyond the rules
----------------

Two rules are broken by the RTL of the freeze, and the monitor prints them at
the end of each run instead of failing. Both loop gates stay open while the tap
unit works, because they share the sequencer's loop enable (251 edges in the
workload, 16,968 in ``core_reset`` with its many start-ups). The filter engine
writes the filtered words of unused slots (30 writes in the workload, 1,400 in
``absent``). Neither changes a result.

Not checked
-----------

The gate rules do not run in sign-off's bench, its mutant draws or its gate
simulation. ``make power-gates`` runs them on the RTL only, so the probes on
the resized gate cells of the final netlist were not exercised.
