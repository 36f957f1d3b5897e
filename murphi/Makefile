# Murphi models of the channel's ordering and merge rules (rumur)

RUMUR ?= rumur
CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
BUILD ?= ../build/murphi

.PHONY: model model-faults clean

model: $(BUILD)/mcdp_messages $(BUILD)/mcdp_pipeline
	$(BUILD)/mcdp_messages > $(BUILD)/mcdp_messages.log
	grep -q "No error found" $(BUILD)/mcdp_messages.log
	tail -n 3 $(BUILD)/mcdp_messages.log
	$(BUILD)/mcdp_pipeline > $(BUILD)/mcdp_pipeline.log
	grep -q "No error found" $(BUILD)/mcdp_pipeline.log
	tail -n 3 $(BUILD)/mcdp_pipeline.log

# The message model only moves forward, so a stuck state is a deadlock. The
# pipeline model always has a clock edge to take, so a deadlock there is a
# state whose every edge leads back to itself.
$(BUILD)/mcdp_messages.c: mcdp_messages.m
	mkdir -p $(BUILD)
	$(RUMUR) --deadlock-detection stuck --output $@ $<

$(BUILD)/mcdp_pipeline.c: mcdp_pipeline.m
	mkdir -p $(BUILD)
	$(RUMUR) --deadlock-detection stuttering --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Each fault breaks one rule with sed and must make its model fail with one
# of the given messages. The verifier runs in threads, so which of several
# errors it meets first can change from run to run.
# $(call fault,model,name,deadlock detection,sed script,expected message)
define fault
	mkdir -p $(BUILD)
	sed -e $(4) $(1).m > $(BUILD)/$(2).m
	! cmp -s $(1).m $(BUILD)/$(2).m
	$(RUMUR) --deadlock-detection $(3) --output $(BUILD)/$(2).c $(BUILD)/$(2).m
	$(CC) $(MODEL_CFLAGS) -o $(BUILD)/$(2) $(BUILD)/$(2).c -lpthread
	! $(BUILD)/$(2) > $(BUILD)/$(2).log
	grep -q -E $(5) $(BUILD)/$(2).log
	@grep -m1 -o -E $(5) $(BUILD)/$(2).log | sed "s/^/$(2) fails: /"

endef

READ_KEEPS_JOINS := '/rule "decode read"/,/^  end;/ s/close_joins(c);//'
FULL_KEEPS_JOINS := '/rule "decode full write"/,/^  end;/ s/close_joins(c);//'
NO_SNAPSHOT := 's/chan\[c\].cmdq\[n\].wait := snapshot(c);/for e: entry_t do chan[c].cmdq[n].wait[e] := false; end;/'
NO_AGE := 's/return exists e: entry_t do chan\[c\].cmdq\[i\].wait\[e\] end;/return exists e: entry_t do chan[c].entry[e].valid \& !(chan[c].cmdq[i].kind = CMD_MERGE_READ \& chan[c].cmdq[i].entry = e) end;/'
NO_CREDIT := '/& chan\[c\].credits > 0/d'

NO_BYPASS := 's/n.stage.snapshot := result;/n.stage.snapshot := n.stage.snapshot;/'
FULL_KEEPS_JOINS_CYCLE := '/kind = FULL & s.cmdq_count/,/write_reference/ s/n.entry\[f\].closed := true;//'
FREED_IN_SNAPSHOT := 's/s.match\[f\] & s.entry\[f\].valid & !freed\[f\];/s.match[f] \& s.entry[f].valid;/'
SEND_BEFORE_JOIN_DATA := 's/return e.valid & loaded_all(e) & e.pending = 0 & !e.sending;/return e.valid \& loaded_all(e) \& !e.sending;/'

WRONG_DATA := "read does not return the last written value|holds the last written value"

model-faults:
	$(call fault,mcdp_messages,read_keeps_joins,stuck,$(READ_KEEPS_JOINS),$(WRONG_DATA))
	$(call fault,mcdp_messages,full_keeps_joins,stuck,$(FULL_KEEPS_JOINS),$(WRONG_DATA))
	$(call fault,mcdp_messages,no_snapshot,stuck,$(NO_SNAPSHOT),$(WRONG_DATA))
	$(call fault,mcdp_messages,no_age,stuck,$(NO_AGE),"deadlock")
	$(call fault,mcdp_messages,no_credit,stuck,$(NO_CREDIT),"write issued without its data")
	$(call fault,mcdp_pipeline,no_bypass,stuttering,$(NO_BYPASS),"deadlock")
	$(call fault,mcdp_pipeline,full_keeps_joins_cycle,stuttering,$(FULL_KEEPS_JOINS_CYCLE),$(WRONG_DATA))
	$(call fault,mcdp_pipeline,freed_in_snapshot,stuttering,$(FREED_IN_SNAPSHOT),"deadlock")
	$(call fault,mcdp_pipeline,send_before_join_data,stuttering,$(SEND_BEFORE_JOIN_DATA),"merge result for an entry that does not expect it")

clean:
	rm -rf $(BUILD)
