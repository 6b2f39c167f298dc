r10: first full sign-off run
============================

The first whole ``signoff run`` on the routed ECO variant (RTL of commit 39850e7, flow of commit 9b3ebea)
passed 26 checks and failed three::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[12], scan_out[14]
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.993 % (at most 2), 28 mV at u_tracker.u_channelizer.u_bin_ram.u_macro (165.944, 102.528)
            fail drop/VSS: 3.9891 % (at most 2), 27.9 mV at u_tracker.u_channelizer.u_bin_ram.u_macro (165.944, 102.528)
    ERROR record       runs/signoff.csv has no row for saury_ttd: run once with --record, and commit it

Timing, crossings, equivalence, LVS, DRC, routing, power, gate simulation, coverage and mutants passed:
setup +29.1 ps at SS, hold +10.3 ps at FF, 100 mW on the workload (69 mW of it in the macros).

We read the drop map from the check's voltage file in 30 um tiles. The south, where only standard cells
sit, dropped 4 to 8 mV; the north band of macros 11 to 28 mV, worst in the north-east among the register
files. With M7 straps every 21.6 um and macros 8.36 um wide, most macro columns had no M7 strap above
them, and the macros' current ran sideways through the M6 straps, every 10.8 um. We halved every strap
pitch (M5 and M6 5.4 um, M7 10.8 um, as the kit's own grid spaces M5 and M6).

The two scan ports had no buffer because the stitch connected the chain's last flop to the port; the
placer's port buffers are put in before the stitch. The stitch now adds a buffer of its own to each port.

The record check needs a first ``--record`` run, which r11 is.
