.PHONY: ci

# the test command of the project: every check that CI runs on a landing
ci:
	$(PROJECT_ROOT)/scripts/ci.sh
