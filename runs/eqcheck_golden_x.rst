Equivalence job
===============

The proof of the placed netlist against the RTL follows the reference and job
of the synthesis tool (``tools/eqcheck.yaml``): a word-level reference of the
RTL, the synthesis stages as hints, free registers, every clock named,
``scan_en`` held at 0, ``scan_out`` taken off both sides and the glitch rule
off because the block has four clocks.

Cause
-----

The first job kept ``golden_x: free``, under which the netlist must agree
with every value that an x of the reference could take. The reference holds
x where the RTL reads past the end of arrays of six to eight entries (the
reference's findings list ``x Index`` and ``x Const``, and synthesis warns
SV-276 on the posted queue, the ring control and the APB counters). No
netlist can agree with every value there, so the search found no relation
between the registers and ran out of time.

These runs were made while the splitter was still being written, on the RTL
of that day with the splitter's outputs driven by a throwaway module in the
build folder (114,715 cells).

==============================  ============  ========================================
Job                             Time          Verdict
==============================  ============  ========================================
placed netlist, x free          18.5 min      INCONCLUSIVE, no relation found (exit 2)
synthesized netlist, x free,    26 min        INCONCLUSIVE, budget used up (exit 2)
resets named
synthesized netlist, x any      2 min         EQUIVALENT
placed netlist, x any           42 s          EQUIVALENT
==============================  ============  ========================================

Report lines of the first job::

    diagnosis: registers without partner (no port rests on them): golden _21284_[10], ... and 167 more
    diagnosis: no trace: runs made paired registers differ, but no port showed it; 4917 registers of the golden stayed unknown
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Fix
---

``golden_x: dont_care`` lets an x of the reference take any value, which is
what the RTL says of a read past the end of an array. The other keys stay.
A register-by-register job was also tried and refused at once, because 6,759
register bits of the reference (arrays and bits that synthesis found
constant) have no partner in the netlist.

On the whole design (commit 0d549ba, clean checkout) the placed netlist,
scan chains stitched, proves equal in 38 s::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
    free (not paired one to one), assuming inputs held at constants: scan_en=0; the golden powers up in
    whatever state serves; golden_x: dont_care (an x in the golden may be any value); control_rule: off
    (glitches on clocks and resets are not looked for); boxes, compared at their pins alone: 6

Not checked
-----------

Under these keys the proof says nothing of glitches on clocks and resets
(control_rule off), of scan shift (scan_en held at 0, scan_out left out) or
of values that the RTL leaves as x. The reads past the end of an array remain
an RTL matter: with 2^n entries, or a guarded index, the reference would hold
no x there.
