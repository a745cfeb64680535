# Rebuild of a released state from its commit

# Each release is rebuilt by the make of its own commit, in a git worktree
# under build/release, since its layout depends on that commit's RTL and
# scripts byte for byte (release 1.5's connection list names the gates of
# release 1.4's synthesis). A shallow clone lacks the commits.
# RELEASE=1.6 RELEASE_GOAL="signoff-product PRODUCT=a3" rebuilds release 1.6
# alone.
RELEASE ?= 1.5
RELEASE_GOAL ?= signoff
RELEASE_COMMITS := 1.4=ad9d823 1.5=3bc0067 1.6=fe26a60
RELEASE_COMMIT = $(patsubst $(RELEASE)=%,%,$(filter $(RELEASE)=%,$(RELEASE_COMMITS)))
RELEASE_TREE := $(abspath $(BUILD))/release/$(RELEASE)

.PHONY: release release-tree

release-tree:
	@test -n "$(RELEASE_COMMIT)" || { echo "release: no release $(RELEASE); known: $(RELEASE_COMMITS)"; exit 1; }
	@if [ "$$(git rev-parse --is-shallow-repository)" = true ]; then \
	  echo "release: this clone is shallow and lacks the history of release $(RELEASE) ($(RELEASE_COMMIT));"; \
	  echo "release: clone the repository in full, or run 'git fetch --unshallow', and try again"; exit 1; fi
	@git cat-file -e $(RELEASE_COMMIT)^{commit} 2>/dev/null || { \
	  echo "release: commit $(RELEASE_COMMIT) of release $(RELEASE) is not in this clone; clone the repository in full"; exit 1; }
	@if [ -d $(RELEASE_TREE) ]; then \
	  test "$$(git -C $(RELEASE_TREE) rev-parse --short=7 HEAD)" = "$(RELEASE_COMMIT)" \
	    || { echo "release: $(RELEASE_TREE) holds another commit; remove it with 'git worktree remove --force $(RELEASE_TREE)'"; exit 1; }; \
	  echo "release: $(RELEASE) already checked out in $(RELEASE_TREE)"; \
	else \
	  mkdir -p $(dir $(RELEASE_TREE)); \
	  git worktree add --detach $(RELEASE_TREE) $(RELEASE_COMMIT); \
	  echo "release: $(RELEASE) ($(RELEASE_COMMIT)) checked out in $(RELEASE_TREE)"; \
	fi

# Run the release's own make, by default its full sign-off, in the worktree
# Its build folder is the worktree's build/, so it starts empty.
release: release-tree
	@echo "release: make $(RELEASE_GOAL) of release $(RELEASE) in $(RELEASE_TREE)"
	$(MAKE) -C $(RELEASE_TREE) $(RELEASE_GOAL) BUILD=build
