# Four-state simulator

FOUR_STATE_EXE := $(shell command -v poppy)

# One run: {top} is replaced by the testbench's name, {files} by a file list
export FOUR_STATE_SIM = $(FOUR_STATE_EXE) sim --seed 1 --threads 2 --build-threads 2 -nospecify --top {top} -f {files}
