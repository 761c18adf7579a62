# four-state simulator for the reset check
FOUR_STATE_SIM = poppy sim --threads 4 --top
