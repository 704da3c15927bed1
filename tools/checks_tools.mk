# Commands of the project's own checks: the simulator and the timer

# Simulation
# Four states, specify blocks off, from X. The check fills in the testbench's top and a
# file list of the testbench, the cell models and the netlists.
CHECK_SIMULATOR := poppy sim -nospecify --threads 4 --top {top} -f {files}
export CHECK_SIMULATOR

# Timing and power
CHECK_TIMER := laypnr -threads 4 -exit
