=======================
Erromango-CDO documents
=======================

Erromango-CDO is the coarse-grid Dirac operator engine of a multigrid lattice
QCD accelerator, built in ASAP7 from 16 hardened tiles and a top level, in a
1.0 GHz and a 1.1 GHz grade that fill the same place on the die. These
documents describe it for the block owner and for chip integration.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Document
     - Use it for
   * - `Specification <specification.rst>`__
     - what the engine computes, its data order, arithmetic, pipeline, flow
       control, clocks, resets and floorplan, with the derivation of its
       sizes and margins
   * - `Interface specification <interface.rst>`__
     - the ports of both levels, the data formats, the register map and
       handshake, and the outcome wherever requests or resets meet
   * - `Integration notes <integration.rst>`__
     - the outline and pins, start-up, clocks, port timing budgets, tile
       placement, scan chains, power feed, the hand-off views, changes after
       tape-out and what differs between the speed grades
   * - `Threshold and leakage report <threshold.rst>`__
     - the threshold mix, TT leakage and slack of each level's first closed
       and signed-off databases, and how the recovery stage works
   * - `Design review <design_review.rst>`__
     - the faults found in the plan and in the built design, their fixes and
       the tests and runs that cover them

The tools and the steps they run are listed in tools/README.rst. Run records
are in runs/, and runs/index.rst lists them in a table.
