# Throughput measurement

THROUGHPUT_PYTHON ?= python3

.PHONY: throughput

# Decision intervals and the held output FIFO at 4 and 5 lanes
# The misses are listed in build/throughput/throughput.pending.
throughput:
	$(THROUGHPUT_PYTHON) scripts/throughput.py --work build/throughput
