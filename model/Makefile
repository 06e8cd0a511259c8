BUILD ?= ../build/model
THREADS ?= 4
export BUILD THREADS

link := link_messages.m
pipeline := replay_pipeline.m
states := link_states.m
clean_run := No error found

dr1 := s/^  scenario : 0;/  scenario : 1;/
stall := s/^  scenario : 0;/  scenario : 2;/
both_ways := s/^  flits_ab : 2;/  flits_ab : 1;/
both_ways_back := s/^  flits_ba : 0;/  flits_ba : 1;/
broken = s/^  broken_$(1) *: false;/  broken_$(1) : true;/

all: check broken

check:
	./check.sh $(link) link_general "$(clean_run)"
	./check.sh $(link) link_dr1 "$(clean_run)" "$(dr1)"
	./check.sh $(link) link_stall "$(clean_run)" "$(stall)"
	./check.sh $(pipeline) pipeline "$(clean_run)"
	./check.sh $(states) states_general "$(clean_run)"
	./check.sh $(states) states_both "$(clean_run)" "$(both_ways)" "$(both_ways_back)"

# every property must fail on its broken rule; one thread gives the shortest trace
broken:
	THREADS=1 ./check.sh $(link) link_nak_every "one bad codeword gives exactly one rewind" "$(dr1)" "$(call broken,nak_every)"
	THREADS=1 ./check.sh $(link) link_ignore_any "counted rewinds never outnumber faults" "$(call broken,ignore_any)"
	THREADS=1 ./check.sh $(link) link_timer_hold "fabric stall never reaches the replay limit" "$(stall)" "$(call broken,timer_hold)"
	THREADS=1 ./check.sh $(link) link_hold_sticky "deadlock" "$(call broken,hold_sticky)"
	DEADLOCK=off ./check.sh $(link) link_hold_sticky_live "every flit is acknowledged" "$(call broken,hold_sticky)"
	THREADS=1 ./check.sh $(link) link_skip_refused "flit delivered out of order" "$(stall)" "$(call broken,skip_refused)"
	THREADS=1 ./check.sh $(link) link_dup_delivered "flit delivered twice" "$(call broken,dup_delivered)"
	THREADS=1 ./check.sh $(link) link_one_module "delivered payload differs" "$(dr1)" "$(call broken,one_module)"
	THREADS=1 ./check.sh $(link) link_window "buffer entry reused" "$(stall)" "$(call broken,window)"
	THREADS=1 ./check.sh $(link) link_tx_forget "ack or nak outside the window" "$(call broken,tx_forget)"
	THREADS=1 ./check.sh $(states) states_search_at_reset "ack or nak outside the window" "s/^  plan_search_at_reset : false;/  plan_search_at_reset : true;/"
	THREADS=1 ./check.sh $(states) states_wait_kept "fresh end has sent or delivered a flit" "$(call broken,wait_kept)"
	THREADS=1 ./check.sh $(states) states_loss_always "loss of state without a partner reset" "$(call broken,loss_always)"
	THREADS=1 ./check.sh $(states) states_kept_late "fresh end has sent or delivered a flit" "$(call broken,kept_late)"
	DEADLOCK=off THREADS=1 ./check.sh $(states) states_kept_fresh "both ends reach data" "$(call broken,kept_fresh)"
	THREADS=1 ./check.sh $(states) states_one_lane "loss of state without a partner reset" "$(call broken,one_lane)"
	THREADS=1 ./check.sh $(states) states_keep_e "flit taken after a reset lost" "$(call broken,keep_e)"
	THREADS=1 ./check.sh $(pipeline) pipeline_fast_read "sram read and written in one cycle" "$(call broken,fast_read)"
	THREADS=1 ./check.sh $(pipeline) pipeline_acks_stored "old acknowledgement" "$(call broken,acks_stored)"
	THREADS=1 ./check.sh $(pipeline) pipeline_window "overwritten before it was acknowledged" "$(call broken,window)"
	THREADS=1 ./check.sh $(pipeline) pipeline_credit_replay "fabric credit over two" "$(call broken,credit_replay)"
	THREADS=1 ./check.sh $(pipeline) pipeline_free_late "no free buffer entry" "$(call broken,free_late)"
	THREADS=1 ./check.sh $(pipeline) pipeline_extra_stage "missed 6 cycles at the planned phase" "s/^  broken_extra_stages  : 0;/  broken_extra_stages  : 1;/"
	THREADS=1 ./check.sh $(pipeline) pipeline_two_stages "more than 9 cycles" "s/^  broken_extra_stages  : 0;/  broken_extra_stages  : 2;/" "s/^  only_phase    : 4;/  only_phase    : 1;/"
	THREADS=1 ./check.sh $(pipeline) pipeline_fabric_delay "idle slot while the fabric keeps up" "s/^  plan_fabric_delay    : false;/  plan_fabric_delay    : true;/"

clean:
	rm -rf $(BUILD)

.PHONY: all check broken clean
