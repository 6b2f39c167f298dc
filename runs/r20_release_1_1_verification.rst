r20: verification holes closed for release 1.1
==============================================

Release 1.0 left three holes in its verification: six mutants of the release draw that no run caught
and no document answered, a reset_ring run that ended nine cycles apart in the two simulators, and no
run that asserted a reset while a ring access, a table write, a capture or a lane release was in flight.
This record covers the bench and document changes that close them, and sign-off run r20 with
``--record`` on commit b0e10bf.

Simulators' gap
---------------

reset_ring ended at cycle 3240 in Verilator and at 3231 in the four-state simulator. Traces of both,
with every ring byte, task return, reset edge and the ring handshake, were the same up to the first
forwarded frame and the same again afterwards once shifted by one ring period (4 ns, about 4.5 core
cycles), and then by two. The frame monitor and ``ring_wait_frame`` both woke on the falling edge of
``ring_clk``. At the edge that completed a forwarded frame, Verilator ran the waiting task before the
monitor had queued the frame, so the task slept one more ring period, and the four-state simulator ran
the monitor first. Two such waits gave the nine cycles, and no other divergence was found. It is a race
in the testbench; the RTL has none here (the inverted core clock of the toggle synchronizer samples a
signal from another domain, and every bench input changes on the edge opposite the one that samples
it). The monitor now samples on the rising edge, before the node's outputs change, so it never shares a
time step with a reader. Every run now ends on the same cycle in both simulators, and Verilator's
figures did not change.

Resets in mid-traffic
---------------------

``reset_core`` now goes on, after its own rounds, with core resets that cut a read and a write at 60
offsets each across the access, a steering-table read that strobes hold off the table port, resets two
cycles before to two cycles after the table write, a reset in a capture and resets in three lane
releases, each followed by an access in the first cycle after the reset. ``reset_rx`` goes on with rx
resets of every lane at the table write, in a capture and again in a release, and ring resets at the
table write and in a capture. ``reset_ring`` gained a ring reset two ring cycles after a write's last
byte, which the core has then taken: the write lands and no response leaves. The earlier case reset on
the last byte, so the core never saw the access. The specification's section Verification gives the
table for each reset. Sign-off allows twelve runs, so the new tests run inside reset_core and reset_rx.

What the new runs found:

- The first run failed: ``the table write of the first commit after a core reset is at sched 3639, the
  fit should be done at sched 3632``. The specification counted the fit as 12B + 88 cycles. Measured
  from the fit's start to its done pulse, it takes 192, 240, 288, 480 and 864 cycles at 8, 12, 16, 32
  and 64 bins, so 12B + 96, and 149 and 131 at 4 and 2 bins. The full band still commits at sched 4024,
  before the lead-in at 4065, so no requirement moves. The specification was corrected, and the run
  now checks the write edge exactly (sched 3639).
- The fit holds a lane in the two fits after its release (it counts a lane down in its own update and
  in the one before). The specification said "within one update after it was down", which can be read
  as one fit. The RTL, the design review (R8) and reset_rx had always held two commits, so the wording
  was made exact, and reset_rx now checks that the lane's word moves at the third commit.
- Every core reset that cut a ring access gave either the normal response or an error with data 0
  (15 of 60 reads and 15 of 60 writes were errors), ``ring_drop`` stayed 0, and every access in the
  first ring cycle after the reset was answered normally.

No run showed a fault in the RTL, so the RTL is unchanged and the layout of release 1.0 is kept (no
functional ECO).

Mutants
-------

``strobe_phase`` now reads the entry of the previous commit after each commit made under a strobe
burst. On mutant 109 (lane 1's table written at the strobe's address) it fails with ``update 1: lane 1
entry 2 holds {4, 233, -169, 192} after the next commit, it held {3, 136, 9, 256}``. The five other
survivors change no output, for the reasons given in the specification's section Verification: 14
(the mutated fill count still reaches 16 on step 16), 19 (a write half a cycle early, seen only by a
same-address read in the write's cycle, which the design never issues), 91 (the enable only reloads
values that change with it), 99 (a kept acknowledge is seen only together with the reset, which wins)
and 103 (the inverted sighting feeds only an exclusive OR with its own delayed copy). Mutant 99 was also
run by hand against the new core-reset sweep and gave the same responses as the design.

=========================  ==================  ==================
figure                     release 1.0 (r19)   r20
=========================  ==================  ==================
mutants, all modules       28 of 30            28 of 30
mutants, control logic     16 of 20            17 of 20
survivors                  14 19 91 99 103     14 19 91 99 103
                           109
coverage, lines            100%                100%
coverage, branches         99.8%               99.8%
bench runs                 12                  12
bench cycles, shortest     3,240               3,591
bench, Verilator time      9.6 s               14 s
=========================  ==================  ==================

Sign-off run r20
----------------

``signoff run signoff/saury_ttd.toml --record`` on commit b0e10bf, on the layout of release 1.0, took
about 30 minutes and ended::

    PASS  bench        20 of 20 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 14 (all): rtl/weight_mul.sv:135: bit 3 of 'fill_count + 1'b1' inverted
            note: survivor 19 (all): rtl/tpram_64x64.sv:13: ...u_acc_ram0.clk inverted at pin wclk
            note: survivor 91 (control): rtl/fit.sv:647: u_tracker.u_fit.word_picked stuck at 1
            note: survivor 99 (control): rtl/csr.sv:391: ... rst_n stuck at 1 ..., in the logic of u_csr.ack
            note: survivor 103 (control): rtl/sync_2ff.sv:12: u_lane3.u_rx_fifo.u_sync_toggle.meta inverted
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS saury_ttd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The mutant check gave 28 of 30 (93.3%, at least 85) and 17 of 20 in control logic (85%, at least 70);
coverage 1,144 of 1,144 lines and 434 of 435 branches (the else at rtl/rx_fifo.sv:153, as before).
Every layout figure equals run r17's, because the layout is the same: setup +25.8 ps at SS, hold +8.3 ps
at FF, IR 0.83% on VDD and 0.73% on VSS, 99.5 mW, 412.9 mm of wire. The 19 recorded figures equal
those in runs/signoff.csv, which did not change.

Not run here: the project's own layout checks, which read the layout of release 1.0 unchanged; the
release runs in a fresh clone repeat them (run record r21).
