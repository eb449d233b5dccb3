r09: hand-off checks on the signed-off layouts
==============================================

``make own-checks`` ran on the stage's sign-off run of r07 and the top's of
r08, with the final DEF files of both layouts and the RTL of the freeze.
Every check passed. The bad inputs on which each check was seen to fail are
listed in the Hand-off checks document (Results).

Flat timing
-----------

Both final netlists were linked, the four stage copies with their own
parasitics, and timed in each mode at SS, TT and FF. Mode ``chip`` is
``func`` with the vector links also timed against a clock at the chip's
latency (595, 444 and 358 ps)::

    flat timing: func FF done
    flat timing: func TT done
    flat timing: func SS done
    flat timing: shift SS done
    flat timing: shift TT done
    flat timing: shift FF done
    flat timing: chip SS done
    flat timing: chip TT done
    flat timing: chip FF done
    flat timing: func SS: setup 76.5 ps (TNS 0.0), hold 31.7 ps (TNS 0.0)
    flat timing: func TT: setup 184.4 ps (TNS 0.0), hold 21.6 ps (TNS 0.0)
    flat timing: func FF: setup 239.5 ps (TNS 0.0), hold 8.8 ps (TNS 0.0)
    flat timing: shift SS: setup 723.7 ps (TNS 0.0), hold 31.7 ps (TNS 0.0)
    flat timing: shift TT: setup 795.8 ps (TNS 0.0), hold 21.6 ps (TNS 0.0)
    flat timing: shift FF: setup 832.7 ps (TNS 0.0), hold 8.8 ps (TNS 0.0)
    flat timing: chip SS: setup 76.5 ps (TNS 0.0), hold 31.7 ps (TNS 0.0)
    flat timing: chip TT: setup 184.4 ps (TNS 0.0), hold 21.6 ps (TNS 0.0)
    flat timing: chip FF: setup 239.5 ps (TNS 0.0), hold 8.8 ps (TNS 0.0)
    flat timing: chip clock SS inputs setup: 91.8 ps
    flat timing: chip clock SS inputs hold: 118.0 ps
    flat timing: chip clock SS outputs setup: 106.9 ps
    flat timing: chip clock SS outputs hold: 66.4 ps
    flat timing: chip clock TT inputs setup: 191.4 ps
    flat timing: chip clock TT inputs hold: 74.7 ps
    flat timing: chip clock TT outputs setup: 221.3 ps
    flat timing: chip clock TT outputs hold: 39.6 ps
    flat timing: chip clock FF inputs setup: 244.0 ps
    flat timing: chip clock FF inputs hold: 54.1 ps
    flat timing: chip clock FF outputs setup: 276.9 ps
    flat timing: chip clock FF outputs hold: 22.0 ps
    flat timing: worst setup across a boundary: 152.4 ps, u_reset.u_sync.sync_out$_DFF_P_/QN -> u_stage4/u_output_skid.u_spare.u_gate.u_icg/ENA (func SS)
    flat timing: worst hold across a boundary: 18.1 ps, scan_in[14] -> u_stage4/u_hash_unit.u_seeds.pass_row[1].column_word[3].u_word.data_out[34]$_SDFF_PP0_/SI (func FF)
    flat timing: PASS

Clock insertion
---------------

.. list-table:: Insertion delay from the ``clk`` pin (ps)
   :header-rows: 1

   * - Sinks
     - SS
     - TT
     - FF
   * - Every flip-flop
     - 557 to 592
     - 415 to 441
     - 331 to 353
   * - Port registers
     - 575 to 591
     - 424 to 440
     - 335 to 352
   * - SRAM clock pins
     - 564 to 577
     - 417 to 429
     - 329 to 347
   * - Monitor internal clock
     - 562
     - 429
     - 351
   * - Skew over every sink
     - 35
     - 26
     - 24

::

    clock insertion: SS: 27076 sinks at 557.0 to 592.3 ps, skew 35.3 ps, monitor -4.2 ps from the flip-flops
    clock insertion: TT: 27076 sinks at 415.4 to 441.4 ps, skew 25.9 ps, monitor +6.2 ps from the flip-flops
    clock insertion: FF: 27076 sinks at 329.1 to 353.3 ps, skew 24.2 ps, monitor +10.1 ps from the flip-flops
    clock insertion: PASS

Monitor interface, IR split, bounds, reset and floorplan
--------------------------------------------------------

::

    monitor interface: func FF done
    monitor interface: func TT done
    monitor interface: func SS done
    monitor interface: shift FF done
    monitor interface: shift SS done
    monitor interface: shift TT done
    monitor interface: func SS: worst slack 130.5 ps
    monitor interface: func TT: worst slack 217.2 ps
    monitor interface: func FF: worst slack 165.1 ps
    monitor interface: shift SS: worst slack 308.7 ps
    monitor interface: shift TT: worst slack 217.2 ps
    monitor interface: shift FF: worst slack 165.1 ps
    monitor interface: PASS
      VDD: stage 0.677% + top 1.098% = 1.775% (limit 3%)
      VSS: stage 0.807% + top 1.678% = 2.485% (limit 3%)
      VDDA: top 0.192% (limit 2%)
    ir split: PASS (0 faults)
      largest stage latency 9 advancing cycles (stalls-11 u_stage4), 399 cycles with holds
      largest return latency 6 cycles less stage 1's holds (workload), 32 cycles with holds
    bounds: PASS (0 faults)
    fourstate: four-state, seed 1: pass (2 resets, 160 vectors taken, 138 received, 22 dropped, 0 failures)
    fourstate: four-state, seed 2: pass (2 resets, 160 vectors taken, 138 received, 22 dropped, 0 failures)
    fourstate: random start, seed 1: pass (2 resets, 159 vectors taken, 137 received, 22 dropped, 0 failures)
    fourstate: random start, seed 2: pass (2 resets, 159 vectors taken, 137 received, 22 dropped, 0 failures)
    fourstate: random start, seed 3: pass (2 resets, 160 vectors taken, 138 received, 22 dropped, 0 failures)
    fourstate: PASS (5 runs, 0 failed)
      channels south 11.904 um, north 11.856 um, stages 1-2 12.000 um, stages 3-4 12.000 um
      cells in the keep-out 0
      nets below M5 in the keep-out 0, nets above M7 0
      SLVT top: 1198 of 18644 cells, 6.4%
      SLVT block: 2770 of 126576 cells, 2.2%
      stage utilization 55.6% (4293 of 7727 um2 of rows, cells and taps)
    check_top_layout: PASS (0 faults)

Not checked here: the bounds and the four-state reset ran on the RTL only,
and the latest sink at SS is 2.7 ps inside its 595 ps cap.

From a clean checkout
---------------------

``make signoff`` was run on a fresh clone of commit 37f8f7a with an empty
home folder and a new build folder. It rebuilt both levels to GDS, signed
off the stage and then the top, ran both scan shift simulations and every
own check, and ended with exit 0 after 56.5 minutes. Both sign-off runs
passed with their ``record`` check within 2% of ``runs/signoff.csv``, and
every figure above came out the same::

    SIGNOFF PASS mau_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mau_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan_shift: PASS, 3 chains
    scan_shift: PASS, 16 chains
    own checks: all passed
