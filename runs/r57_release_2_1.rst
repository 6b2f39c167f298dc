r57 to r63: release 2.1, timing views compared like for like
=============================================================

Release 2.1 changes no layout. It adds constraints in the top's terms to every hand-off folder, a trial
that checks them and the models like for like, the reset synchronizers' release in the MTBF, and a
``make signoff`` that lets every sign-off finish. THREADS=8 for every layout stage throughout.

r57: the derivative's hash and the trial's development
-------------------------------------------------------

The machine had been replaced, so every result was built again. In a clean clone of commit 895812e
(release 2.0's last) with an empty home folder, the four layouts were built at THREADS=8 and then ``make
all`` passed in 2,361 s. The final DEFs hash as follows::

    build/pnr/results/asap7/saury_ttd/eco/6_final.def                    f2716144...  (r28's)
    build/metal/lane_tracked/results/asap7/saury_ttd/metal/6_final.def   12a37bd0...  (r34's)
    build/grade1250/pnr/results/asap7/saury_ttd_1250/eco/6_final.def     c691927b...  (r39's)
    build/compact/pnr/results/asap7/saury_ttd_compact/eco/6_final.def    5920ce7d5c11ff496cb0a6435b04e926c8176d31dd818721360c5a66b4578722

The last is recorded in the Makefile as the derivative's hash. The trial was then developed on release 1.3's
hand-off folder of that build, with the top-level SDCs written into a copy of it. Three measurements changed
the plan's expectations:

- Inputs gain exactly the half spread under the top-level SDC. Outputs gain less: ``beam_valid`` at SS
  gains 11.23 ps against a half spread of 19.13 ps, ``ring_out_data[0]`` 1.27 ps against 8.08 ps and
  ``scan_out[0]`` -3.25 ps against 10.92 ps. The block session's path reports show a clock reconvergence
  credit of 7.90, 6.81 and 14.17 ps, which accounts for each to 0.01 ps: under the block SDC an output is
  checked against the reference register's clock, sharing part of its tree with the launching register.
  The SDC check therefore expects the half spread less that credit.
- With the model's cell derate at 1.0, as the plan asked, the model read more setup and hold slack than
  flat timing at every output, by up to 21.8 ps (``beam_valid``, functional, SS). With flat timing at a
  derate of 1.0 as well, the outputs agreed within 1.4 ps and the inputs read up to 17 ps less: the
  model's clock-to-output arcs are written from underated delays and its check arcs hold the derates.
  With the block's derates on the model the outputs agree within 1.5 ps, so the top-level SDC keeps them.

Model less flat, setup / hold in ps, release 1.3's folder, functional mode at SS (the first column from
the bad copy ``model_underated`` of ``make acceptance-test``, the second from a copy of the top-level SDCs
with every derate at 1.0, the third from the trial as committed):

======================  ==========================  ==========================  ==========================
port                    model at 1.0, flat derated  model and flat at 1.0       model and flat derated
======================  ==========================  ==========================  ==========================
``beam_valid``          +20.94 / +21.79             -1.38 / +0.71               -1.45 / +0.67
``ring_out_frame``      +13.25 / +13.25             -0.67 / +0.51               -0.70 / +0.48
``frame_strobe``        -0.15 / -0.06               -13.60 / -13.99             -0.15 / -0.06
``scan_in[5]``          +0.22 / -0.83               -13.16 / -14.32             +0.22 / -0.83
======================  ==========================  ==========================  ==========================

r58: memory of a sign-off's process tree
----------------------------------------

``make signoff-memory`` ran the derivative's 1.25 GHz configuration alone with ``scripts/tree_memory.py``
sampling every process below it from /proc every 2 s (from the working tree, whose target and sampler were
then committed unchanged as a28d07c, on r57's build): SIGNOFF
PASS saury_ttd-compact, 31 passed, in 1,589 s::

    exit status 0 after 1589 s, 751 samples every 2 s
    peak PSS of the tree: 13.59 GiB at 586 s, 4 processes
    peak RSS of the tree: 13.66 GiB at 586 s, 4 processes
          1076 python3               6097      6092
          8097 openroad.bin          5889      5862
          6601 openroad.bin          1561      1534
          8090 klayout.bin            440       430

At the peak two router processes ran beside the sign-off's own, so GNU time, which gives the largest
single process, would have read 6.0 GiB, less than half of the tree. Three runs need 41 GiB of the 47 GB,
and four would not fit: concurrency stays three.

r59 to r63: the release run
---------------------------

In a fresh clone of commit 5c23a00 with an empty home folder and an empty build folder, ``make signoff
THREADS=8`` ran with nothing beside it (r59): the four layouts and their checks in turn, then the six
sign-offs three at a time, then the hash comparison. It passed in 7,839 s. Then ``signoff run ...
--release`` of the base and the derivative at both rates, each with its own --out, three at a time (r60 to
r63), and ``.ci/run`` in a second fresh clone of the same commit and ``make acceptance-all`` in the first,
beside r63.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Part
     - Result
   * - ``make signoff`` (r59), 7,839 s
     - MAKE SIGNOFF PASS; the checks of releases 1.3 and 1.4, of the base at both rates and of the
       derivative at both rates passed
   * - sign-offs of r59
     - SIGNOFF PASS saury_ttd (30 passed), saury_ttd-lane_tracked, saury_ttd-1250,
       saury_ttd-1250_at_1125, saury_ttd-compact and saury_ttd-compact_at_1125 (31 passed each)
   * - ``make release-defs``, ``release-defs-test`` (r59)
     - RELEASE DEFS PASS: the final DEFs of releases 1.3, 1.4, 1.6 and 2.0 have the sha256 of r28, r34,
       r39 and r57; the copy with one wire point moved fails alone
   * - r60 ``signoff/saury_ttd_1250.toml --release``
     - SIGNOFF PASS saury_ttd-1250, 31 passed, in 2,016 s
   * - r61 ``signoff/saury_ttd_1250_at_1125.toml --release``
     - SIGNOFF PASS saury_ttd-1250_at_1125, 31 passed, in 2,038 s
   * - r62 ``signoff/saury_ttd_compact.toml --release``
     - SIGNOFF PASS saury_ttd-compact, 31 passed, in 2,009 s
   * - r63 ``signoff/saury_ttd_compact_at_1125.toml --release``
     - SIGNOFF PASS saury_ttd-compact_at_1125, 31 passed, in 1,897 s
   * - ``.ci/run`` (second clone)
     - passed in 676 s (make ci)
   * - ``make acceptance-all`` (r59's build)
     - ACCEPTANCE ALL FAIL: releases 1.3, 1.4 and 1.6 at both rates pass the trial and fail on all
       five bad copies, each for its own fault; release 2.0 fails the model check at both rates at
       ``ring_in_data[3]`` and ``scan_in[14]`` (below), so its bad copies did not run to their end

Sign-off figures of r59 (report.json of each run)::

    configuration                 setup (SS)  hold (FF)  power      IR     slew     cells   die um2
    saury_ttd (release 1.3)       +25.3 ps    +8.1 ps    66.39 mW   0.55%  33.6 ps  69,855  27,200.4
    saury_ttd-lane_tracked (1.4)  +25.3 ps    +8.0 ps    66.40 mW   0.55%  33.6 ps  69,855  27,200.4
    saury_ttd-1250                +7.5 ps     +9.8 ps    72.40 mW   0.87%  34.5 ps  72,376  27,200.4
    saury_ttd-1250_at_1125        +78.7 ps    +9.8 ps    68.06 mW   0.79%  34.5 ps  72,376  27,200.4
    saury_ttd-compact             +23.6 ps    +8.9 ps    72.76 mW   0.55%  33.2 ps  72,558  24,727.7
    saury_ttd-compact_at_1125     +74.5 ps    +8.9 ps    68.38 mW   0.52%  33.2 ps  72,558  24,727.7

Every figure equals that of the run recorded before (r28, r34, r42, r43, r52, r53); DRC 0, lines 100%,
branches 99.8%, mutants 28 of 30 and 17 of 20 in each.

MTBF with the reset releases (``make grade-checks`` and ``compact-checks`` in r59)::

    base, 1.25 GHz        least slack 615.8 ps  reset releases 7.03e+03 years  block 7.03e+03 years  MTBF PASS
    base, 1.125 GHz       least slack 704.6 ps  reset releases 2.21e+06 years  block 2.21e+06 years  MTBF PASS
    derivative, 1.25 GHz  least slack 606.1 ps  reset releases 7.88e+03 years  block 7.88e+03 years  MTBF PASS
    derivative, 1.125 GHz least slack 695.0 ps  reset releases 2.48e+06 years  block 2.48e+06 years  MTBF PASS
    release 1.3 (bad input)                                                    block 3.21e-03 years  MTBF FAIL

The recovery characterization (``make metastability-recovery``)::

    cell                      fit   tau ps  T0 ps  points  R2       excess ps
    DFFASRHQNx1_ASAP7_75t_L   6-10  15.75   95.77  9       0.99999  95 to 153
    DFFASRHQNx1_ASAP7_75t_L   2-10  15.98   83.23  17      0.99993  35 to 153
    DFFASRHQNx1_ASAP7_75t_R   6-10  26.11   69.99  9       0.99999  162 to 258
    DFFASRHQNx1_ASAP7_75t_R   2-10  26.40   62.58  17      0.99996  64 to 258

Trial excerpts (``make acceptance-all``, r59's build). SDC check, release 2.0 at 1.25 GHz, functional, SS::

    check mode  corner port             setup_block setup_top  diff  hold_block hold_top   diff  expected       result
    sdc   func  slow   frame_strobe        142.33    160.48    18.15     98.74    116.89    18.15   18.15/18.15  pass
    sdc   func  slow   rx_data0[0]         162.41    162.41     0.00    227.16    227.16     0.00     0.00/0.00  pass
    sdc   func  slow   beam_valid           150.4    161.05    10.65    126.77    137.42    10.65   10.66/10.66  pass
    sdc   func  slow   scan_out[0]         972.37    968.97    -3.40    211.35    207.96    -3.39   -3.40/-3.40  pass

Every port of every folder and rate lies within 0.01 ps of its expected gain. The model check's outputs lie
within -1.88 and +1.05 ps of flat timing. Its misses, release 2.0 at both rates, SS::

    model func  slow   ring_in_data[3]    1626.13   1620.12    -6.01     87.26     92.49     5.23   -10/+5  FAIL
    model func  slow   scan_in[14]         434.99    429.28    -5.71     82.35     87.49     5.14   -10/+5  FAIL
    model shift slow   ring_in_data[3]    7426.13   7420.12    -6.01     87.26     92.49     5.23   -10/+5  FAIL
    model shift slow   scan_in[14]        7794.99   7789.28    -5.71     82.35     87.49     5.14   -10/+5  FAIL

The same ports at FF read +3.74 and +3.13 ps of hold. Setup and hold move by nearly the same amount in
opposite directions, so the data reaches the model later than flat timing has it: the driver's delay into
the lumped port wire. In release 1.6 the same ports read +0.23 / -0.73 ps (``ring_in_data[3]``) and
-0.13 / -0.07 ps (``scan_in[14]``), so the derivative's layout gave these two ports wires that the lumped
model no longer follows. The functional SS models give the two pins 13.68 and 14.37 fF, against 2.54 and
4.94 fF in release 1.6: their wires are long in the derivative. Which route makes them so was not traced. This stays open: a fix in the writing of
the models changes the models and the hand-off, and needs a release run of its own.

What was not run, or failed:

- ``make acceptance-test`` on release 2.0's folder stopped at its first bad copy, whose check needs the
  trial's timing to pass, so its other four bad copies were not seen to fail there; they fail on the other
  four folders and rates.
- The model's check arcs and clock-to-output arcs were told apart by their response to a derate (r57), not
  by reading the writer's code.
- The four-state run, the comparison at the pins and the pin trace were not run on the derivative or the
  base, as before.
