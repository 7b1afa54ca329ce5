# BANK ACTIVITY IN THE SIMULATOR
# The runner appends the file list to this command: the cluster testbench's
# workload, sign-off's power workload.
BANK_ACTIVITY_SIM := poppy sim --top mti_tb --seed 1 --threads 3 +test=workload -f

# THE WORKLOAD'S STEADY WINDOW IN THE SIMULATOR
# The runner appends the period and the file list.
PEAK_WINDOW_SIM := poppy sim --top mti_tb --seed 1 --threads 3 +test=workload
