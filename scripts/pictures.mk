# Chital-MTT layout pictures
PICTURE_ODB ?= $(BUILD)/flow/final.odb
PICTURE_DIR ?= $(BUILD)/pictures
PICTURE_OPTIONS ?=

.PHONY: pictures

# Draw the layout and the clock tree of a flow database
# The database is no prerequisite, so that drawing any stage or run never starts the flow.
pictures:
	@$(PYTHON_EXE) scripts/layout_picture.py --odb $(PICTURE_ODB) --out $(PICTURE_DIR) $(PICTURE_OPTIONS) 2>&1 \
	  | grep --line-buffered -v -e "ORD-0039" -e "ORD-0030"; exit $${PIPESTATUS[0]}
