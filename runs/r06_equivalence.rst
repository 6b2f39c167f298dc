r06: equivalence of the placed netlist
======================================

The placed netlist, with its scan flops, chains, buffers and repairs, is compared with the RTL in
functional mode (scan_en held at 0, scan outputs taken off both sides).

Without hints the check of the first placed netlist ran for 17 minutes and ended with no answer::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

With the inner stages that synthesis writes given as hints, the same netlist was proved in 57 s::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
    free (not paired one to one), assuming inputs held at constants: scan_en=0

The hints now come with every synthesis, so the netlist and its hints always stem from the same run.
Glitches on clocks and resets and the crossings are not looked at by this check; sign-off's crossing
check covers the crossings.
