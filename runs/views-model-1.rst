Timing models against flat timing
=================================

The integration notes of release 1.0 gave the top's Liberty model as optimistic against flat timing by up to 12.5 ps of setup on the reset and scan inputs and 22.5 ps of hold on the scan outputs.
``make views_model_compare`` now compares both levels' models with flat timing of their netlists and SPEF, per port group, at SS, TT and FF, in every mode, and fails past 1 ps of optimism.
Figures are from the layout built from 635ecef with the views written by the scripts of 5bcade1, 4 threads a run.

Cause
-----

Most of the old figure came from the comparison, not from the models.
It timed the flat side in the top's flow constraints, whose 0.90 early derate on the slice instances then applied to every cell inside the slices, clock tree included (the slice's root buffer read 56.19 ps for 59.31, exactly 0.90 against 0.95).
The top's models are now written from constraints of their own (``vpk_top_abstract.sdc``: the common constraints without case analysis, multicycle paths or the flow's derate), and the comparison takes the sign-off modes.

With that removed, about 2 ps of real optimism remained, and it lay in how the models were written.
The model writer drives each input pin with an ideal edge, which the pin's wire then slows by its whole RC.
The slice's clock pin reaches its root buffer over 8.3 fF of wire, where the slew grew from 28 to 39 ps, against 29.9 to 32.6 ps behind a real driver, and the driver saw the model's 9.45 fF as one lump.
The model's clock therefore arrived 2.1 to 2.4 ps late at SS, which made input setup checks and early clock-to-output optimistic; the same effect on the data pins made the top's request-input hold optimistic.
The other two suspects had no effect: with ideal ports the slice's model matched its netlist within 0.7 ps in all four modes, and the writer ignores ``set_driving_cell`` (models written with and without it are the same byte for byte).

Fix
---

Each model session writes a small SPEF that gives every input pin's wire as one lumped load without resistance, and reads it for early timing only (``read_spef -min``) before the model is written.
The early side can then only be early, and late timing is unchanged.
No margin is added to the models.

=============================================  =======================  =======================
Most optimistic port, ps (positive: optimism)  before, SS / TT / FF     after, SS / TT / FF
=============================================  =======================  =======================
top scan inputs, setup                         +2.1 / +1.7 / +1.6       -0.2 / -0.2 / -0.2
top scan outputs, hold                         +2.1 / +1.9 / +1.5       -0.6 / -0.3 / -0.4
top request inputs, hold                       +1.6 / +1.8 / +1.9       -0.0 / -0.1 / -0.1
slice inputs, setup                            +1.2 / +1.7 / +1.6       -4.9 / -4.3 / -4.2
slice outputs, hold                            +1.3 / +1.8 / +1.7       -5.0 / -4.2 / -4.2
=============================================  =======================  =======================

Only the early arcs of the slice's views change: setup checks on every input rise by 5.4 to 6.8 ps, early clock-to-output falls by 5.7 to 7.6 ps, and the minimum clock tree path by 5.8 to 7.3 ps; late clock-to-output, the maximum clock tree path and the LEF do not change.
On the routed top of 635ecef, timed with the new slice views, the worst slacks did not move (func setup +13.27 ps at SS, hold +6.39 ps at FF), while slice-to-top hold lost about 6 ps (func FF 26.61 to 20.44 ps), so the next top build adds a few hold buffers.
``make slice_budgets`` still passed, within 0.2 ps of before.

Checks
------

The comparison failed on the views as delivered (+2.14 ps hold on ``scan_out[33]`` of the top, and the figures above), and ``make views_model_compare_fault`` sees it fail on a copy of the slice's SS model whose setup check on ``scan_in[3]`` asks 20 ps less (``FAIL vpk_slice SS shift setup: scan_in[3] (scan inputs) +15.04 ps``).
The run takes 30 timing sessions, about 1.5 minutes.
Not run here: flat timing and the whole sign-off on a top rebuilt with the new views; the release run does both.
