# protocol models, run outside CI

MODEL_DIR := model/murphi
MODEL_OUT := $(BUILD)/model
MODEL_NAMES := g2d_messages g2d_rmw

model: $(MODEL_NAMES:%=$(MODEL_OUT)/%.log)

# the verifier exits non-zero on any error; the summary line is checked as well, so a
# run that stops early without one fails too
$(MODEL_OUT)/%.log: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_OUT)
	rumur --threads 4 --output $(MODEL_OUT)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	$(MODEL_OUT)/$* > $@.run || { tail -n 60 $@.run; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@

.PHONY: model
