# Included by the top Makefile: the project's synthesis, layout, simulation and
# equivalence tools must be on the PATH.

.PHONY: tools-present

tools-present:
	@missing=0; \
	for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) $(OPENROAD); do \
	  command -v $$tool > /dev/null 2>&1 || { echo "tool missing: $$tool"; missing=1; }; \
	done; \
	test $$missing -eq 0
