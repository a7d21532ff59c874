Interval choice at the first synthesis
======================================

The update interval ``I`` sets how many multipliers the filter engine and the
two loops need, so the first full-size synthesis at the slow corner was run at
each legal value on the same RTL (the window engine as of commit ``dd77a38``),
with the project's synthesis script and no other change than ``IQC_INTERVAL``.

.. list-table::
   :header-rows: 1

   * - I
     - cells
     - without buffers
     - flops
     - inverters
     - cell area (um²)
     - worst slack, ideal clocks (ps)
   * - 3
     - 95,462
     - 95,297
     - 10,486
     - 16,605
     - 12,615
     - -66
   * - 4
     - 72,040
     - 71,931
     - 8,440
     - 13,934
     - 9,479
     - -83
   * - 5
     - 61,519
     - 61,440
     - 7,678
     - 11,351
     - 8,205
     - -66

The specification asks for the value whose count comes nearest the estimate of
50,000 instances, which is ``I = 5``. About one cell in five is an inverter:
the kit's plain flops have only an inverted output, and synthesis keeps each
register's polarity so that it pairs with the RTL in the equivalence checks.

At ``I = 5`` the update time is ``128 * 5 + 68 = 708`` cycles against the 720
that the requirements allow, and the update delay is ``8 + 5 + 2 * 2 = 17``
cycles against 20. Both stay fixed by the sequencer's counts, so the margin of
12 cycles does not depend on timing closure.

The slack figures come from synthesis with ideal clocks and fan-out wire
estimates, before any repair, and say nothing yet about the placed design.
