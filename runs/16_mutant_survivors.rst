.. ============================================================================
.. 16_mutant_survivors.rst : survivors of the mutant check and their tests
.. ============================================================================

==========================================
Run 16: mutant survivors and their tests
==========================================

1. Survivors
============

The four-lane bench left three survivors of the sign-off's mutant check,
and the first six-lane bench left two. They are listed below with what
was done for each.

===  ===============================================  =================================================
No.  Mutant                                           Outcome
===  ===============================================  =================================================
1    TAP reset synchronizer, ``u_tap_reset.stage2``   caught: the fault runs hold trst_n low across
     never reset                                      exactly one clk edge and read the cleared status
2    ``sfu_lane_reduce.v:102``, ``|spread[23:0]``     not equivalent; caught by the functions run on
     stuck at 0 in ``dropped``                        other table images
3    ``sfu_lane_csa.v:28``, a bit of the near-one     not equivalent; caught by the functions run on
     product's carry-save rows stuck at 1             the pseudo-random image
4    ``sfu_lane_reduce.v:255``, table B's read        survives; changes only the macro's pins, and no
     enable stuck at 1                                output can show it
===  ===============================================  =================================================

2. Proof
========

Mutants 2 and 3 looked equivalent, since the bench's fitted tables never
showed them. ``scripts/prove_mutant.sh`` builds a miter of the lane
against a copy with one patched file (``tests/cases/mutant_*.patch``).
Both copies start from zeros, every table pin (clock, enable, write,
address, write data) is compared, and the tables' read data is one free
input shared by both, which stands for any table contents. ABC then tries
a proof and two bounded searches.

=====================================  ====  ======  ==================================================
Patch                                  Exit  Time    Result
=====================================  ====  ======  ==================================================
mutant_reduce_exp_overflow             0     28 s    proved equal (a control whose change is absorbed)
mutant_reduce_dropped (mutant 2)       1     32 s    counterexample at frame 112
mutant_reduce_dropped_set              1     37 s    counterexample at frame 31 (the bad input)
mutant_csa_bit (mutant 3)              1     412 s   proof undecided after 300 s, counterexample at
                                                     frame 6 with all-zero tables
=====================================  ====  ======  ==================================================

Neither mutant is equivalent. Each shows only with table words other than
the fitted ones, which the specification allows (interface, section 7.1).
Mutant 2 turns EXP2 of 0x32040004 into 1.0 where the table word gives
another result, and mutant 3 moves the near-one product by 64 LSBs, which
changes a rounding tie.

3. Better test
==============

The functions run now also loads an all-zero image lane by lane and a
fixed pseudo-random image by broadcast, checks every word of the twelve
tables, and compares every result bit for bit with the reference model
evaluated on the same image (datapath document, section 9.2). Run on a
patched copy of the RTL, it fails as below.

.. code-block:: text

   mutant 2: BENCH FAIL [functions] cycle 51734: EXP2(32040004) thread 33 of instruction 2750
             in lane 5: result 3f800000, model 00000000   (834 mismatches)
   mutant 3: BENCH FAIL [functions] cycle 56201: LOG2(3f820000) thread 54 of instruction 2957
             in lane 2: result 3ca0e77d, model 3ca0e77c    (40 mismatches)

The sign-off's mutant check then caught 30 of 30 mutants over all modules
and 19 of 20 in control logic, against bars of 26 and 14. Mutant 3 is not
in the default draw, so the patched run above is its evidence.

The new run also found that the lane and the model differ for near-one
words whose value leaves ``[1, 2)`` at some offset, since the lane takes
the product's leading one at one of two places. The fitted words never do.
The datapath document (section 5) now states the range, and the image
vectors leave such operands out.

4. Open
=======

Mutant 4 survives. The datapath document (section 3.1) states which table
each function reads, but an extra read of table B changes no output, and
the sign-off's analysis did not set it aside in this draw.
