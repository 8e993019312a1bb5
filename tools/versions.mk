# Team tools that the build and CI call, with their versions

TEAM_TOOLS := gatesyn laypnr poppy eqcheck

.PHONY: tools-present

tools-present:
	@for tool in $(TEAM_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "$$tool: $$($$tool --version 2>&1 | head -1)"; \
	done
