# Full sign-off of every level

# Rebuild both levels to GDS, sign off each one, then run the project's own checks
# Each step is a make of its own, because the top's flow picks the partition's
# views when its makefile is read, and they must be the ones that
# views-cov_partition has just written. No failed step stops the others.
# SIGNOFF_RELEASE=1 signs off each level with the release bars (--release).
signoff:
	cd $(PROJECT_DIR) && python3 scripts/signoff_all.py --threads $(SIGNOFF_THREADS) --out build/signoff_all \
	  $(if $(SIGNOFF_RELEASE),--release)
