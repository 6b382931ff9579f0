include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/trg_top/config.mk

export MAX_ROUTING_LAYER = met4
