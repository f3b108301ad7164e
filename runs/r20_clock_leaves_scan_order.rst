r20: leaves by load, drivers by leaf, chains from the clock tree
================================================================

The flow of commit ebd4e0c on r18's placement (the RTL of release 1.1), through every
stage to GDS in the work area, then the whole ``signoff run``. It judges the clock and
scan changes on extraction before the shared inverse joins them (r21).

Changes
-------

- A clock leaf is held to a load of one per flop and 0.35 per um of half perimeter: at
  most 16 flops and a load of 30 for a gate, 32 flops and 40 for a leaf buffer, both
  within 48 um. r18 held 16 flops within 30 um.
- Each gate and leaf buffer is then sized to its leaf (ICGx1 to ICGx5, BUFx2 to BUFx8).
- The scan chains are cut from one depth-first walk of each clock tree.

Trials at the tree and global route
-----------------------------------

The trials ran in build folders of their own on r18's placement. The clock power is the
TT estimate with the default activity (``make -C flow estimate_power``), and the slew the
worst TT clock pin on the global-route estimate, which read r18 at 34.5 ps against 34.6 ps
on extraction.

.. list-table::
   :header-rows: 1

   * - Trial
     - Gate copies
     - Leaf buffers
     - Hold buffers (tree)
     - Skew, estimate
     - Clock power
     - TT slew
   * - r18
     - 2,246
     - 544
     - 5,353
     - 82.6 ps
     - 15.7 mW
     - 34.5 ps
   * - 16 flops in 50 um, leaf order as r18
     - 1,285
     - 544
     - 4,639
     - 90.1 ps
     - 13.1 mW
     -
   * - the same, chains from the tree
     - 1,285
     - 544
     - 2,423
     - 90.1 ps
     - 13.1 mW
     -
   * - loads of 32 and 40, sized drivers
     - 1,166
     - 271
     - 2,618
     - 80.0 ps
     - 10.7 mW
     - 51.6 ps
   * - loads of 30 and 40, 48 um, sized (taken)
     - 1,367
     - 271
     - 2,752
     - 75.6 ps
     - 10.9 mW
     - 43.9 ps

The load of 32 put 51.6 ps on an ICGx5 in the active bank, too near 60 ps, so the
limit came down to 30 with a 48 um cap.

Result
------

Global route: setup +10.7 ps and hold +14.8 ps at FF on the estimate, 92,307 cells
against 96,664, 2,347 clock cells against 3,643, and hold buffers by class
``{scan hop} 1398 {scan port} 4 functional 1598`` against 4,251, 5 and 1,582. The router
ended at 0 markers after 2,559 s.

``signoff run`` (build/signoff/r20) ended SIGNOFF FAIL with 27 checks passed:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.000191 ns (at least 0), scan_in[14] to
              u_back.u_gram.g_shadow_off[8].value[11]$_DFF_P_/SI; 1 of 40619 endpoints miss
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   figures: power_mw=51.004 clock_power_mw=8.734 clock_slew_ps=48.167 setup_slack_ns=0.016409

The rebuilt check failed only because the run was started outside ``make signoff``, which
writes the IR feed points it compares, and the record check because runs/signoff.csv
holds r18's figures. The ECO stage read the same hold at +0.4 ps and found nothing to
repair. The missing path is chain 14's port path: its first flop now sits in the Gram
shadow bank, 35 ps later on the tree than the register that the port budget counts from.
The ECO stage therefore now repairs every endpoint below its margins of 2 ps (setup) and
3 ps (hold), not only failing ones.

.. list-table:: r18 and r20 on the extracted layout
   :header-rows: 1

   * - Figure
     - r18
     - r20
   * - Placed cells
     - 96,664
     - 92,307
   * - Cell area
     - 15,708 um2
     - 15,087 um2
   * - Hold buffers, scan hop, scan port, functional
     - 4,251, 5, 1,582
     - 1,398, 4, 1,598
   * - Power, of it clock
     - 55.3 mW, 13.2 mW
     - 51.0 mW, 8.7 mW
   * - Setup at SS
     - +18.3 ps
     - +16.4 ps
   * - Hold at FF
     - +2.1 ps
     - -0.19 ps (one port path)
   * - Insertion and skew (own check)
     - 318.4 ps, 68.1 ps
     - 335.7 ps, 62.6 ps
   * - Clock-pin slew at TT
     - 34.6 ps
     - 48.2 ps
   * - Signal wire
     - 626.6 mm
     - 655.6 mm

Extraction read the worst clock pin 4.3 ps above the global-route estimate (48.2 against
43.9 ps), which leaves 11.8 ps of the 60 ps. Insertion rose 17 ps to 335.7 ps, 14.3 ps
inside the limit. The scan hops added 29 mm of signal wire.
