# The four tools that the flow calls by name
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

.PHONY: tools-present
tools-present:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
