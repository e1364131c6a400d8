Santiam-ACS documentation
=========================

Santiam-ACS is the time-domain acceleration-search engine of a pulsar search
processor, built in ASAP7 for a 1.0 GHz core clock. It holds a top with four
lane partitions and one summing partition.

* `Specification <specification.rst>`_ describes the engine, its arithmetic, the
  FFT schedule, segments and passes, and the floorplan and clocking.
* `Interface <interface.rst>`_ gives the ports of all three modules, the protocols, the
  register map and the outcome where requests meet.
* `Design review <design_review.rst>`_ lists the faults found in the plan, their
  fixes and the runs that cover them.
* `Protocol models <models.rst>`_ describes the Murphi models of the gather path
  and of segment ownership, and what they found.
* `Integration notes <integration.rst>`_ gives the chip team the block's outline,
  pins, supply grid, clocks, resets, port budgets, scan chains, power and
  known weaknesses, and how each hand-off view is rebuilt.
