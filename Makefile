# build results go to build/, which may be a link to a cache folder
BUILD ?= build
THREADS ?= 8
export BUILD THREADS

.PHONY: all
all: signoff

-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include signoff/signoff.mk
-include eco/eco.mk
