# Murphi models of the update protocol, run outside CI

.PHONY: model model-mutants
model:
	$(MAKE) -C formal model

model-mutants:
	$(MAKE) -C formal mutants
