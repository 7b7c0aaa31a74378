# ============================================================
# config.mk
# One bank multiply-accumulate unit synthesized alone
# ============================================================

export DESIGN_NAME     = sic_bank_cmac
export DESIGN_NICKNAME = sic_bank_cmac

SIC_RTL_PREFIXES = sic_bank_cmac

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE = $(SIC_ROOT)/flow/unit/unit.sdc
