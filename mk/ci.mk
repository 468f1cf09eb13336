# checks run at every landing
ci:
	scripts/ci.sh

.PHONY: ci
