# Simulator commands of the project's own checks
# The scripts fill in {files}, {top}, {seed}, {cells} and {plusargs}.

SIMULATE_FOURSTATE = $(POPPY) sim -f {files} -v {cells} --top {top} --seed {seed} \
  --timescale 1ns/1ps --threads 1 --build-threads 1 {plusargs}

# Start the block's registers at random two-state values
SIMULATE_RANDOM_START = $(POPPY) sim -f {files} -v {cells} --top {top} --seed {seed} \
  --timescale 1ns/1ps --threads 1 --build-threads 1 --two-state=random:{seed} --two-state-module mau_top \
  {plusargs}
