CI_DIR := build/ci
CI_CASE_DIR := $(CI_DIR)/cases

.PHONY: ci ci-fail

# the early run reads the sram view, so it is made first
ci: $(SRAM_LIBERTY)
	python3 scripts/ci_steps.py --log-dir $(CI_DIR)

# the runner on made-up steps: one passes, one fails, one is listed and one in another lane cannot run
ci-fail:
	@mkdir -p $(CI_CASE_DIR)
	@printf '%s\n' '[["good", "a", [], ["true"], 10],' \
	  '["broken", "a", [], ["sh", "-c", "echo 3 of 4 caught; exit 1"], 10],' \
	  '["known", "b", [], ["sh", "-c", "echo 12 ps short; exit 1"], 10],' \
	  '["after", "c", ["known"], ["true"], 10]]' > $(CI_CASE_DIR)/steps.json
	@echo 'known the case lists this step' > $(CI_CASE_DIR)/pending
	@if python3 scripts/ci_steps.py --steps $(CI_CASE_DIR)/steps.json --pending $(CI_CASE_DIR)/pending \
	  --log-dir $(CI_CASE_DIR) > $(CI_CASE_DIR)/run.log 2>&1; then \
	  cat $(CI_CASE_DIR)/run.log; echo "ci-fail: the runner passed a failing step"; exit 1; fi
	@grep -q '^FAIL  *broken .*3 of 4 caught' $(CI_CASE_DIR)/run.log
	@grep -q '^LISTED MISS *known .*12 ps short (pending: the case lists this step)' $(CI_CASE_DIR)/run.log
	@grep -q '^FAIL  *after .*not run: known did not pass' $(CI_CASE_DIR)/run.log
	@grep -q "^1 passed, 2 failed" $(CI_CASE_DIR)/run.log
	@cat $(CI_CASE_DIR)/run.log
	@echo "ci-fail: rejected as expected"
