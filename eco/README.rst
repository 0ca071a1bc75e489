ECOs of releases 1.1 and 1.2
============================

These are the ECO scripts, patches and make files of release 1.1 (stale
history, ``eco/``), release 1.2 (spare cells and the metal-set revision,
``eco/spares/``) and its metal-only trial (``eco/metal/``). They apply to the
routed database and the sources of release 1.0, so they run from a checkout
of commit dde49b7, where the top ``Makefile`` includes them (``make
eco-signoff``, ``make spares-signoff``, ``make release-1.2``, ``make
metal-signoff``). The main tree holds release 2.0, whose sources already
carry the stale history rule, and its build and CI do not include them.
