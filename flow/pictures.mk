# Pictures of the layouts for the documents

# pictures, drawn from the DEF by the open tools
PICTURE_WIDTH ?= 1600

$(RESULTS)/%.png: $(RESULTS)/%.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(LOGS)/$*_picture.log 2>&1

# the routed level's picture for the documents
doc/images/$(DESIGN).png: $(RESULTS)/6_final.def flow/picture.tcl
	mkdir -p doc/images
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(LOGS)/6_picture.log 2>&1

picture: doc/images/$(DESIGN).png

.PHONY: picture
