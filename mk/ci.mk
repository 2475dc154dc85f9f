# CONTINUOUS INTEGRATION
# The signoff groups that need only the sources, on release 1.0 and on the shipped design of each level (ECO 2 on
# release 1.1, on rxfe4 and on rxfe4-lp), the model's own tests, the flows through global placement with their
# checks in every mode, and the early sign-off on each placed database. The rxfe4 flow and its early sign-off are in
# mk/rxfe4.mk, and rxfe4-lp runs them on the variant.
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-signoff ci-signoff-eco ci-signoff-rxfe4 ci-signoff-rxfe4-lp ci-model ci-early

ci: ci-model ci-signoff ci-signoff-eco ci-flow ci-early ci-signoff-rxfe4 rxfe4-ci-flow rxfe4-early ci-signoff-rxfe4-lp \
  rxfe4-lp-ci-flow rxfe4-lp-early

ci-model:
	python3 -m pytest -q model

ci-signoff:
	signoff run signoff/rxfe.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci

ci-signoff-eco: rxfe-eco2-src
	signoff run signoff/rxfe_eco2.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci-rxfe-eco2

ci-signoff-rxfe4: rxfe4-eco2-src
	signoff run signoff/rxfe4_eco2.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci-rxfe4-eco2

ci-signoff-rxfe4-lp: rxfe4-lp-eco2-src
	signoff run signoff/rxfe4_lp_eco2.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci-rxfe4-lp-eco2

ci-early: ci-flow
	signoff run signoff/rxfe.toml --early $(FLOW_BUILD)/scan_stitch.odb -j $(SIGNOFF_JOBS) --out build/signoff/early
