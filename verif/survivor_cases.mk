# Cases of verif/cases, written again and compared with the committed ones

.PHONY: survivor-cases

survivor-cases:
	python3 verif/survivor_cases.py
	git diff --exit-code -- verif/cases
	@test -z "$$(git status --porcelain -- verif/cases)" || { git status --short -- verif/cases; exit 1; }
