# -----------------------------------------------------------------------------
# eco.mk : release 1.2 metal-only revision targets
# -----------------------------------------------------------------------------

ECO_SRC     = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-src

# Patched copy of the sources that the revision changes. It is made anew on
# every call, because patches apply to the committed files only.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests doc design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) build/eco/design.json
