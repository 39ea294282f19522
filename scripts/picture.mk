# ============================================================================
# picture.mk : clock gate picture of a level
# ============================================================================
# Included by the top Makefile after flow/flow.mk, which gives CBS_FINAL and
# CBS_LEFS. A level with clock gates names its picture in CBS_GATE_PICTURE.
# The final DEF is not built here, because it is a full run.

CBS_GATE_PICTURE ?=
GATE_PICTURE_CASES := tests/cases/gate_picture

.PHONY: gate-picture gate-picture-bad
gate-picture:
	@[ -n "$(CBS_GATE_PICTURE)" ] || { echo "gate-picture: level $(CBS_LEVEL) names no gate picture"; exit 1; }
	@test -s $(CBS_FINAL)/$(CBS_TOP).def || { echo "gate-picture: no $(CBS_FINAL)/$(CBS_TOP).def"; exit 1; }
	@rm -f $(CBS_GATE_PICTURE)
	@$(PYTHON_EXE) scripts/gate_picture.py $(CBS_FINAL)/$(CBS_TOP).def $(CBS_GATE_PICTURE) $(CBS_LEVEL) $(CBS_LEFS)
	@test -s $(CBS_GATE_PICTURE) || { echo "gate-picture: no picture written"; exit 1; }

# The small case holds one gate of each kind and draws; without its
# inferred gate the picture must not be written
gate-picture-bad:
	@mkdir -p $(CBS_BUILD)
	@rm -f $(CBS_BUILD)/gate_picture_good.png $(CBS_BUILD)/gate_picture_bad.png
	@$(PYTHON_EXE) scripts/gate_picture.py $(GATE_PICTURE_CASES)_good.def $(CBS_BUILD)/gate_picture_good.png \
	  case $(CBS_LEFS) > $(CBS_BUILD)/gate_picture_good.log 2>&1 || { cat $(CBS_BUILD)/gate_picture_good.log; exit 1; }
	@test -s $(CBS_BUILD)/gate_picture_good.png || { echo "gate-picture-bad: the good case drew nothing"; exit 1; }
	@! $(PYTHON_EXE) scripts/gate_picture.py $(GATE_PICTURE_CASES)_no_inferred.def $(CBS_BUILD)/gate_picture_bad.png \
	  case $(CBS_LEFS) > $(CBS_BUILD)/gate_picture_bad.log 2>&1 || { echo "gate-picture-bad: a DEF without inferred gates drew"; exit 1; }
	@grep -q 'no inferred register gates' $(CBS_BUILD)/gate_picture_bad.log || { cat $(CBS_BUILD)/gate_picture_bad.log; exit 1; }
	@test ! -e $(CBS_BUILD)/gate_picture_bad.png || { echo "gate-picture-bad: a picture was written"; exit 1; }
	@echo "gate-picture-bad: a DEF without inferred gates stops the picture"
