# Bank unit bench from its own folder

ROOT := $(abspath ../..)

.PHONY: all bank-unit bank-elab

all: bank-unit

bank-unit bank-elab:
	$(MAKE) -C $(ROOT) -f tests/bank/bank.mk $@
