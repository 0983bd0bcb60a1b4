# Hand-off views for chip integration

handoff:
	@echo "make $@: not written yet" >&2; exit 1
.PHONY: handoff
