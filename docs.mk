# che: every reStructuredText file must read without a warning

DOCS_DIR := build/docs
DOCS_CHECK := python3 -m docutils --halt=warning --report=2

.PHONY: docs-check docs-check-fault

# Files come from git, tracked or new but not ignored, so a page in any folder
# is read and nothing under build/ is. A file fails on a non-zero exit or on
# any message, and the first line of its messages is printed.
docs-check:
	@python3 -m docutils --version
	@files=$$(git ls-files --cached --others --exclude-standard -- '*.rst') || exit 1; \
	test -n "$$files" || { echo 'docs-check: no .rst file found'; exit 1; }; \
	count=0; \
	failed=0; \
	for file in $$files; do \
	  count=$$((count + 1)); \
	  message=$$($(DOCS_CHECK) "$$file" /dev/null 2>&1); \
	  status=$$?; \
	  if [ $$status -ne 0 ] || [ -n "$$message" ]; then \
	    failed=$$((failed + 1)); \
	    echo "$$file"; \
	    printf '%s\n' "$$message" | head -n 1 | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "docs-check: $$failed of $$count files failed"; \
	test $$failed -eq 0

# The check must fail on a copy of the interface page whose first section
# underline (Ports) is one character short.
docs-check-fault:
	@mkdir -p $(DOCS_DIR)
	sed '/^Ports$$/{n;s/=$$//}' doc/interface.rst > $(DOCS_DIR)/fault.rst
	test $$(diff doc/interface.rst $(DOCS_DIR)/fault.rst | grep -c '^<') -eq 1
	test $$(diff doc/interface.rst $(DOCS_DIR)/fault.rst | grep -c '^>') -eq 1
	$(DOCS_CHECK) $(DOCS_DIR)/fault.rst /dev/null > $(DOCS_DIR)/fault.log 2>&1; test $$? -ne 0
	cat $(DOCS_DIR)/fault.log
	grep -q 'Title underline too short' $(DOCS_DIR)/fault.log
