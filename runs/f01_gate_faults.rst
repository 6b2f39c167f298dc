f01: clock-gate reset faults
============================

A functional clock gate's enable includes the core reset, so that the control registers behind the gate,
which have synchronous resets only, see clock edges while the reset is asserted (design review S3). No run
had been seen to fail with that term removed. Two faults now plant it in a copy of the project:
``tests/faults/fit_gate_no_reset.patch`` drops it from the fit's gate and
``tests/faults/channelizer_gate_no_reset.patch`` from the channelizer's.

The bench (12 of 12) and the four-state check as it was (``XCHECK PASS``) both passed either copy. The
simulator takes an unknown gated clock as an edge, so a unit whose gate stays shut in reset still looked
reset. The fit's gate also opens one edge later through the lanes going down in a core reset, so there
the only trace is one unknown edge. The four-state check now requires every gated clock to be known at
every core edge from the first one in reset, with a watcher bound into the clock gate cell, which the RTL
model and the netlist share. It passes on the clean RTL and netlist with 0 of 18,580 samples failing and
4 of 4 gates watched.

``signoff run signoff/saury_ttd.toml --only faults --out ... -v`` on commit 95853f2::

    PASS  faults       2 of 2 items passed, 3 s
            pass channelizer_gate_no_reset: the command exited with 2 and printed 'gated clock unknown at xcheck_tb.dut.u_tracker.u_cg_channelizer'
            pass fit_gate_no_reset: the command exited with 2 and printed 'gated clock unknown at xcheck_tb.dut.u_tracker.u_cg_fit'

The same two faults passed in the whole sign-off runs r16 and r17. The reset term was also removed from
the snapshot's and the correlator's gates by hand, and the new check failed on each, but those two are
not planted faults. A netlist synthesized from a patched RTL was not tried; the netlist half of the check
failed on a hand-edited netlist with the channelizer gate's reset input tied low.
