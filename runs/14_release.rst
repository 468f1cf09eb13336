14: release run
===============

After run 13, the sign-off command ran once with ``--release`` on the same clean clone of
commit 1fba250 and its built database, with an output folder of its own (23 minutes). At a
release no item may be open, so the listed items count as failures::

   FAIL  electrical   25 of 37 items passed
   PASS  slack        84 of 84 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          28 of 28 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL g2d_chip (not signed off): 28 passed; failed: electrical; not applicable: lock,
   frozen, rebuilt, levels, faults

The only failures are the twelve capacitance items of the pads, one for each mode and corner,
each with 31 bidirectional and three-state pad pins at 10.24 to 10.39 pF, the rows listed in
``signoff/pending`` (integration notes, section Board load). Slew and fanout pass. Every other
check passed, and the record check found the figures of this run equal to those that run 13
wrote to ``runs/signoff.csv``. The lock check had no locked limits to compare in the clone.

At a release the command leaves out the kit's extra DRC rules for a design of over 10,000
cells. They were run on the same GDS in a run of their own and passed (run 13). The project's
own checks are not part of this command and ran in run 13.

.. list-table:: Runs 13 and 14
   :header-rows: 1

   * - Figure
     - Run 13 (``make signoff``)
     - Run 14 (``--release``)
   * - verdict
     - SIGNOFF OPEN
     - SIGNOFF FAIL
   * - checks passed
     - 27
     - 28 (record compared)
   * - open or failed
     - electrical, 12 listed items
     - electrical, the same 12 items
   * - worst setup, worst hold (ns)
     - +0.524, +0.095
     - +0.524, +0.095
