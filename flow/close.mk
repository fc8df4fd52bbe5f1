# ----------------------------------------------------------------------------
# close.mk    closing ECO on the routed base database
# ----------------------------------------------------------------------------

# Included by flow/Makefile after its own settings.
