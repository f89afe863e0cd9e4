# ---------------------------------------------------------------
# release.mk : rebuild of an earlier release from its commit
# ---------------------------------------------------------------

# Released commits, by hash, since tags do not always travel with
# a clone
RELEASE_1_0 := 81b172c
RELEASE_1_1 := bd634a1

# RELEASE names the commit, or a release above (RELEASE=1.1),
# and RELEASE_GOAL the goals that its own Makefile runs.
RELEASE      ?=
RELEASE_GOAL ?= signoff
# Checks of make release-checks, and its configurations (every
# signoff/*.toml of the release unless given)
RELEASE_CHECKS  ?= lock,design
RELEASE_CONFIGS ?=
RELEASE_JOBS    ?= 4

RELEASE_HASH   := $(or $(RELEASE_$(subst .,_,$(RELEASE))),$(RELEASE))
RELEASE_COMMIT := $(if $(RELEASE),$(shell git rev-parse --verify --quiet '$(RELEASE_HASH)^{commit}'))
RELEASE_NAME   := $(shell git rev-parse --short=12 '$(RELEASE_COMMIT)' 2>/dev/null)
RELEASE_ROOT   := build/release/$(RELEASE_NAME)
RELEASE_TREE   := $(RELEASE_ROOT)/tree

# The exported tree has no .git, and git would otherwise find the
# repository above it wherever build/ is a plain folder, so that a
# commit named by a script in the tree would be this checkout's.
RELEASE_ENV = GIT_CEILING_DIRECTORIES=$(abspath $(RELEASE_ROOT))

.PHONY: release release-export release-checks

# ---------------------------------------------------------------
# Export
# ---------------------------------------------------------------
# The tree is exported once, and later goals build on in it. The
# sign-off's lock check reads the lock folder beside the exported
# tree, which the caller places there with the locked files of the
# release's day; without it the lock check fails.
release-export:
	@test -n "$(RELEASE_COMMIT)" || { echo "release: RELEASE='$(RELEASE)' names no commit"; exit 1; }
	@if [ ! -f $(RELEASE_ROOT)/commit ]; then \
	  rm -rf $(RELEASE_ROOT) && mkdir -p $(RELEASE_TREE) && \
	  git archive --format=tar $(RELEASE_COMMIT) | tar -x -C $(RELEASE_TREE) && \
	  echo $(RELEASE_COMMIT) > $(RELEASE_ROOT)/commit && \
	  echo "release: exported $(RELEASE_COMMIT) to $(RELEASE_TREE)"; \
	fi

# ---------------------------------------------------------------
# Build and sign-off
# ---------------------------------------------------------------
release: release-export
	@start=$$(date +%s); \
	  echo "=== make $(RELEASE_GOAL)" >> $(RELEASE_ROOT)/make.log; \
	  $(RELEASE_ENV) $(MAKE) -C $(RELEASE_TREE) $(RELEASE_GOAL) >> $(RELEASE_ROOT)/make.log 2>&1; \
	  status=$$?; \
	  printf 'release %s, make %s: exit %d after %d s\n' $(RELEASE_NAME) '$(RELEASE_GOAL)' \
	    $$status $$(($$(date +%s) - start)) | tee -a $(RELEASE_ROOT)/runs.txt; \
	  exit $$status

# Sign-off checks alone on every configuration of the release, each
# with its own output folder
release-checks: release-export
	@configs="$(RELEASE_CONFIGS)"; \
	[ -n "$$configs" ] || configs=$$(cd $(RELEASE_TREE)/signoff && ls *.toml 2>/dev/null | grep -v '\.limits\.toml$$'); \
	[ -n "$$configs" ] || { echo "release: no sign-off configuration in $(RELEASE_TREE)"; exit 1; }; \
	mkdir -p $(RELEASE_TREE)/build/signoff_checks; \
	status=0; \
	for config in $$configs; do \
	  level=$${config%.toml}; \
	  out=build/signoff_checks/$$level; \
	  start=$$(date +%s); \
	  ( cd $(RELEASE_TREE) && $(RELEASE_ENV) signoff run signoff/$$config -j $(RELEASE_JOBS) --only $(RELEASE_CHECKS) \
	      --out $$out > $$out.log 2>&1 ); \
	  code=$$?; \
	  [ $$code = 0 ] || status=1; \
	  printf 'release %s, %s --only %s: %s, exit %d after %d s\n' $(RELEASE_NAME) $$level \
	    '$(RELEASE_CHECKS)' "$$(tail -1 $(RELEASE_TREE)/$$out.log)" $$code $$(($$(date +%s) - start)) \
	    | tee -a $(RELEASE_ROOT)/runs.txt; \
	done; \
	exit $$status
