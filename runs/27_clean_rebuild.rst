.. ============================================================================
.. 27_clean_rebuild.rst : release 1.0 rebuilt from a clean checkout
.. ============================================================================

=============================================
Run 27: release 1.0 from a clean checkout
=============================================

1. Run
======

Commit 06a33e5, which holds the design, flow and views of release 1.0
(commit fdfc052) and the record of run 24, was cloned into an empty folder
with ``build`` linked to an empty folder outside it, and ``make signoff``
ran there: synthesis, the layout through the ECO round, the GDS, the
hand-off, the sign-off, the floorplan check and the own checks with their
bad cases. It took 59 minutes, beside DRC draws of other seeds.

2. Result
=========

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sfu: 30 passed; not applicable: frozen, antenna, levels, faults
   check-cases: a missing layout stops the check as it should
   check-own: PASS check-scan check-mbist check-xprop check-slvt check-clock check-capture
   signoff: exit 0

The rebuild gave the same final DEF, GDS and hand-off manifest as the
release, byte for byte (SHA-256 216c039d..., e9853bdb... and 8a637043...),
so every figure of runs 24 and 26 repeated exactly: setup +25.2 ps, hold
+9.2 ps, 48.45 mW, 27,739 um2 of die. The committed views equalled the
ones built (rebuilt, 14 of 14), and the own checks' 27 bad inputs each
failed or stopped as they should.
