# Murphi models of the commit protocol and the scoreboard pipeline

BUILD ?= $(abspath ../build/model)
CHECK = ./check.sh

.PHONY: all messages messages-reset scoreboard counterexample mutants reference

all: messages messages-reset scoreboard

messages:
	$(CHECK) messages messages.m $(BUILD) pass stuttering

# core reset as a rule, with single-burst home writes to stay under five minutes
messages-reset:
	$(CHECK) messages_reset messages.m $(BUILD) pass off \
	    's/^  RESETS: 0;/  RESETS: 1;/; s/^  MAX_BURSTS: 2;/  MAX_BURSTS: 1;/'

scoreboard:
	$(CHECK) scoreboard scoreboard.m $(BUILD) pass stuck

# the release rule as first written: every in-flight insert of the same place holds the release
counterexample:
	$(CHECK) scoreboard_younger scoreboard.m $(BUILD) "release waited past its bound" stuck \
	    's/^  YOUNGER_BLOCKS: 0;/  YOUNGER_BLOCKS: 1;/'

# broken variants that the checks must catch
mutants:
	$(CHECK) mutant_free_early messages.m $(BUILD) "not resolved\|next transaction" stuttering \
	    's/slot\[s\].state = Resolved & slot\[s\].accepted & slot\[s\].done = slot\[s\].appended/slot[s].state = Resolved \& slot[s].accepted/'
	$(CHECK) mutant_skip_early messages.m $(BUILD) "before its log response" stuttering \
	    's/ring_count\[p\] > 0 & slot\[ring\[p\]\[0\].slot\].state = Resolved &/ring_count[p] > 0 \& (slot[ring[p][0].slot].state = Resolved | !ring[p][0].crc_ok) \&/'
	$(CHECK) mutant_marker_early messages.m $(BUILD) "marker written before\|unexpected slot state\|before its log response" stuttering \
	    's/slot\[s\].state = Closed & slot\[s\].responses = slot\[s\].appended/slot[s].state = Closed/'
	$(CHECK) mutant_status3_release messages.m $(BUILD) "owed" stuttering \
	    's/elsif slot\[s\].status = 3 then/elsif slot[s].status = 3 \& false then/'
	$(CHECK) mutant_apply_crc_uncounted messages.m $(BUILD) "deadlock" stuttering \
	    '/second CRC check failed/{n;d;}'
	$(CHECK) mutant_no_stall scoreboard.m $(BUILD) "insert waited past its bound" stuck \
	    's/lkp_ready := !(lkp_ready & starved);/lkp_ready := true;/'
	$(CHECK) mutant_release_passes scoreboard.m $(BUILD) "passed its own insert\|no way and the overflow" stuck \
	    's/rel_ok := !busy\[b\] & rel\[0\].ahead = 0;/rel_ok := !busy[b];/'
	$(CHECK) mutant_no_inflight_compare scoreboard.m $(BUILD) "clear while its key is held" stuck \
	    's/blocked := overflow > 0 | way_hit(look2_key) | inflight_hit(look2_key);/blocked := overflow > 0 | way_hit(look2_key);/'

reference:
	python3 lce_model.py --self-test
