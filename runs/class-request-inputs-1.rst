Timing class: request inputs
============================

The request inputs (``req_valid``, ``req_config``, ``req_lane_*``, ``rsp_ready``, 1,427 pins) enter on the north edge and are captured by the accept stage's port registers under the pins, 620 ps after the mean clock arrival at the top's port registers.
On the first top they set both the worst setup and the worst hold of the block, because the port registers got their clock about 83 ps ahead of the mean and hold repair put a delay cell on each input, which then cost setup.
The tree now holds every port register within 30 ps of the mean (DR-12, ``-max_skew 25`` in the top's tree settings), and no hold buffer is needed on these inputs beyond the input buffer.
The smaller die of the reshaped top shortened the trunk, and the top's insertion fell from about 550 ps to 485 ps at SS (runs/top-signoff-5.rst), which is what the 5% derates act on.

Worst ends of the class on the layout of run top-crossings-1 (``checks/timing_classes.py`` on sign-off's timing folder, func mode):

.. code-block:: text

   setup SS     13.2  req_lane_value[18] -> u_accept.port_entry[18]$_DFF_P_/D
   setup SS     13.5  req_lane_value[815] -> u_accept.port_entry[815]$_DFF_P_/D
   hold FF      10.0  req_lane_index[281] -> u_accept.port_entry[1305]$_DFF_P_/D
   hold FF      10.2  req_lane_value[969] -> u_accept.port_entry[969]$_DFF_P_/D

=======================  ===========================  ===========================  ===========================
Figure                   first top (top-signoff-4)    reshaped (top-signoff-5)     top-crossings-1
=======================  ===========================  ===========================  ===========================
setup at SS              +4.1 ps                      +15.4 ps                     +13.2 ps
hold at FF               +0.7 ps                      +3.8 ps                      +10.0 ps
=======================  ===========================  ===========================  ===========================

Setup on this class is bounded by the 620 ps outside budget and the port register's setup, and moves little once the port registers sit at the mean.
The port registers' window is reported by sign-off's clocks check in a whole run: 21.1 ps from the mean at most in runs/top-signoff-5.rst (47.6 ps allowed); the release run gives the figure for the delivered layout (runs/release-1.0.rst).
