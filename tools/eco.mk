# ==============================================================================
# eco.mk : changed endpoints of a functional ECO, by eqcheck
# ==============================================================================

ECO_POINTS_INPUTS = tools/eco.mk tools/eqcheck_changes.yaml tools/eqcheck_points.py

# $(call changed_endpoints,RELEASED,PATCHED,DIR,LIST)
#
# Compares the released and the patched synthesized netlists register by
# register and lists every point whose function differs. Synthesis names a
# register after its RTL name and a suffix for its reset kind, so the suffix
# becomes $reg in both copies: a register whose reset changed keeps its partner.
# Exit 1 (not equivalent) is the expected verdict. A pass means that the patch
# changed nothing, and any other exit gave no full list, so both fail.
define changed_endpoints
rm -rf $(3) $(4); mkdir -p $(3)/netlists; \
perl -pe 's/\$$_[A-Z0-9_]+_(\s+\()/\$$reg$$1/' $(1) > $(3)/netlists/golden.v; \
perl -pe 's/\$$_[A-Z0-9_]+_(\s+\()/\$$reg$$1/' $(2) > $(3)/netlists/candidate.v; \
sed -e 's|@DESIGN@|$(FLOW_DESIGN)|' -e 's|@THREADS@|$(NUM_THREADS)|' \
    -e "s|@LIBERTY@|$(foreach lib,$(KIT_LIBRARIES),'$(lib)',)|" -e 's|,\]|]|' \
    tools/eqcheck_changes.yaml > $(3)/job.yaml; \
(cd $$(realpath $(3)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); status=$$?; \
grep -o 'Verdict: .*' $(3)/eqcheck.log 2>/dev/null || tail -n 5 $(3)/eqcheck.out; \
[ $$status -eq 1 ] || { echo "changed endpoints: eqcheck exit $$status, not a list of differences"; exit 1; }; \
$(PYTHON_EXE) tools/eqcheck_points.py --report $(3)/report.json --out $(4)
endef
