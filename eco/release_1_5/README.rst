Release 1.5 revision
====================

These files are the metal-only revision of release 1.4's top that made
release 1.5 (table writes held while a pass reads the table, STATUS bit 1
table_write_held). They run only in the tree of commit 3bc0067, where they
stand at the same paths without the ``eco/release_1_5/`` prefix, through
``make release RELEASE=1.5`` (``runs/release_1_5_rebuild.rst``). Main
carries the revision in its RTL and lays the top out from it, so neither
its build nor CI reads this folder.
