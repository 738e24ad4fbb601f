.. ============================================================================
.. 02_tdo_clock.rst : TDO register lost its falling edge
.. ============================================================================

=============================
Run 02: TDO clock fault
=============================

1. Cause
========

Synthesis builds the falling-edge TDO register (``u_tap.tdo_reg``) as a
rising-edge cell whose clock pin hangs on an inverter of ``tck``. The
clock-tree stage took the register's clock pin off before the trees were
built, and afterwards connected it straight to the ``tck`` port net. That
dropped the inverter, so TDO launched on the rising edge and every IDCODE
read came one bit early. The netlist check of the routed layout (run on
the netlist of 30,054 cells, core still widened as in run 01) showed it:

.. code-block:: text

   NL FAIL [access] 850.000 ns: IDCODE selected by reset read 2beea002, expected 15f75001
   NL FAIL [access] 2430.000 ns: BYPASS gave 01001011100001100 for 1010010111000011
   mbist check: FAIL IDCODE, BYPASS, MBIST with no fault

The flow's own timing had hidden it, because the rising-edge launch left
TDO with a hold miss that repair padded with three buffers.

2. Fix
======

The clock-tree stage now walks from the register's clock pin back to the
first pin on the ``tck`` port net, which is the inverter's input, and
moves that pin instead. The inverter stays between the tap and the
register, so it keeps its falling edge. The same walk returns the clock
pin itself for a register with no inverter.

3. Result
=========

The check passes on the routed layout of run 04, and again on those of
runs 05 and 07:

.. code-block:: text

   nl [access] 850.000 ns: IDCODE selected by reset 15f75001
   nl [access] 2430.000 ns: BYPASS delays tdi by one stage
   mbist check: PASS IDCODE 15f75001, BYPASS, MBIST clean and with macro 5 in fail bit 5 alone

The figures of both layouts are listed below.

==================  ====================  ====================
Figure              Before (run 02)       After (run 04)
==================  ====================  ====================
IDCODE read         0x2BEEA002            0x15F75001
TDO launch edge     rising                falling
TDO output paths    three hold buffers    none
TDO lead, SS        76 ps                 204 ps
==================  ====================  ====================

The lead is the subject of run 04.
