# Murphi models of the buffer protocol, checked with rumur

BUILD ?= $(abspath ../build/model)
export BUILD

.PHONY: all broken entry_lifecycle update_lookup_pipeline update_lookup_pipeline_any_edge eviction_progress

all: entry_lifecycle update_lookup_pipeline update_lookup_pipeline_any_edge eviction_progress

entry_lifecycle:
	./run.sh entry_lifecycle 1

# The pipeline model has about four million states and takes two minutes on
# four threads. With a victim chosen at any edge it has about six million and
# takes three and a half.
update_lookup_pipeline:
	./run.sh update_lookup_pipeline 4

update_lookup_pipeline_any_edge:
	SET=VICTIM_CHOICE:AT_ANY_EDGE ./run.sh update_lookup_pipeline 4

# About 27 million states, two minutes on four threads
eviction_progress:
	./run.sh eviction_progress 4

# Each broken variant must stop with its own error.
broken:
	./run.sh entry_lifecycle 1 1 "fetch overtakes an earlier write of its line"
	./run.sh entry_lifecycle 1 2 'invariant "an entry index is in one fetch at a time" failed'
	./run.sh entry_lifecycle 1 3 'invariant "a fetch in flight belongs to its waiting entry" failed'
	./run.sh entry_lifecycle 1 4 "deadlock"
	./run.sh entry_lifecycle 1 5 "lookup misses a byte that DRAM does not hold yet"
	./run.sh entry_lifecycle 1 6 "stale fill merged into an entry that did not fetch it"
	./run.sh entry_lifecycle 1 7 "writes leave out of close order"
	./run.sh update_lookup_pipeline 1 1 'invariant "one active entry per line" failed'
	./run.sh update_lookup_pipeline 1 2 "lookup misses a byte that DRAM does not hold yet"
	./run.sh update_lookup_pipeline 1 3 "lookup sees a mask bit being written"
	./run.sh update_lookup_pipeline 1 4 "lookup reads a write-buffer slot before its line is loaded"
	./run.sh update_lookup_pipeline 1 5 "update writes a free entry"
	./run.sh update_lookup_pipeline 1 6 'invariant "a close waits at most eight lookups" failed'
	./run.sh update_lookup_pipeline 1 7 "fetch overtakes an earlier write of its line"
	./run.sh eviction_progress 1 1 "deadlock"
	./run.sh eviction_progress 1 2 "deadlock"
