# checks run at every landing
ci:
	scripts/ci.sh

# Early sign-off of each level in signoff/, on the DEF that the flow placed, which the streams of
# scripts/ci.sh build first. A level with no DEF named here fails, so a new level needs its line.
EARLY_OUT := $(BUILD)/ci
early_def_g2d_chip := $(FLOW)/place.def
early_def_g2d_chip_r12 := $(R12)/place.def
early_def_g2d_chip_r14 := $(R14)/place.def
early_def_g2d_chip_r15 := $(R15)/place.def
EARLY_LEVELS := $(filter-out %.limits,$(basename $(notdir $(wildcard signoff/*.toml))))

early-%:
	@test -n "$(early_def_$*)" || { echo "no early sign-off input for signoff/$*.toml"; exit 1; }
	test -f $(early_def_$*)
	signoff run signoff/$*.toml --early $(early_def_$*) --out $(EARLY_OUT)/early-$*

early-levels:
	@echo $(EARLY_LEVELS)

.PHONY: ci early-levels
