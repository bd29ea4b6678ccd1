# ============================================================================
# model.mk
# Protocol model checks
# ============================================================================

.PHONY: model

# One model and its variants alone: make model MODELS=lcf_credits
model:
	MODELS="$(MODELS)" bash model/run_models.sh
