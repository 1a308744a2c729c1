# make -C model/murphi model, for use without the top Makefile
MODEL_BUILD := ../../build/model
include model.mk
