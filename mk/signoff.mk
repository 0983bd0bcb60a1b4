# Whole sign-off of both levels with the own checks

signoff:
	@echo "make $@: not written yet" >&2; exit 1
.PHONY: signoff
