Maipure-VPK release 1.0
=======================

Release 1.0 is the hardened Maipure-VPK block as built by ``make signoff`` from a clean checkout of the design commit 0e39433, whose run is recorded in runs/release-1.0.rst.
The commits after it change documents, run records and the sign-off figures that the run wrote (runs/signoff.csv), and nothing that the build reads.

Contents
--------

=========================  ===================================================================================
Item                       Where
=========================  ===================================================================================
RTL                        ``rtl/``, with the package parameters in ``rtl/vpk_pkg.sv`` (8 slices)
specification              Maipure-VPK plan, interface and integration notes, and the review table (``doc/``)
testbenches and models     ``tb/``, ``model/``
constraints                ``constraints/``, one file for each level and mode
flow and checks            ``flow/``, ``checks/``, the tool-specific parts in ``tools/``
sign-off configuration     ``signoff/``, with the open items in ``signoff/pending``
hand-off views             built by ``make views`` into ``build/views`` (listed in Maipure-VPK integration)
=========================  ===================================================================================

No view, netlist, GDS or SPEF is committed; every one is rebuilt from the checkout, and ``make views`` writes a manifest with each file's checksum and the commit that made it.

Status
------

The slice ``vpk_slice`` is signed off: its whole sign-off run and its release run both end SIGNOFF PASS.
The top ``vpk_top`` is not signed off: every check of its whole run passes but ``ir``, which stays open under a pending row whose reason starts with 'tool:', and the project's own IR check and the IR sum stand in for it (runs/top-ir-2.rst).
The figures of both levels and the four exit criteria are given in runs/release-1.0.rst.

Known limits
------------

- Sign-off's ``ir`` check at the top enters each hardened slice's whole current at one node on each of its supply straps, at the slice's middle, and reads about 4% there; every other instance of the top is within 0.81%. The project's check (``make ir_top``), with each slice's current at its pins, reads about 1% on each rail and the sum with the slice's own drop stays under 3%.
- The SRAMs have typical-only timing views. Every figure that rests on them (the macros' paths, both levels' Liberty models) is an estimate, and the macros carry twice the derate of the logic.
- The kit's extraction rules hold one process corner, so one SPEF of each level serves SS, TT and FF.
- The top's Liberty model is optimistic against flat timing on the scan and reset ports (up to 12.5 ps of setup and 22.5 ps of hold); the request, response and L2 ports are within 1.1 ps (Maipure-VPK integration, Hand-off views).
- Four mutants survive at the top: two keep one slice's valid bits across the start of a memory test, which the slice's own testbench catches; one leaves ``read_valid`` of the lookup out of reset, which the project's four-state reset check catches; and one moves a collar-select register's clock edge by half a cycle, which no testbench run shows (runs/release-1.0.rst).
- The block's power at the workload is about 417 mW against a plan of about 160 mW. Most of it is in the SRAM macros as sign-off's power check models them (39.2 mW of each slice's 46.1 mW, against 13 mW planned). The IR analysis and the feed assumption use the measured figure.
