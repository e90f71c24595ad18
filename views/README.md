# Hand-off views

The files here are generated, not edited. `make views` writes the LEF
abstract, the Liberty models and the stand-alone SDC files from the final
database, `make chain-view` the scan chain description and `make ir-maps`
the IR maps under `ir/`. `make views-copy` copies them here from `build/`.
Sign-off's rebuilt check holds each of them equal to the one just built
(Liberty figures within 1%), so they change only with a new layout.

They come from the layout of run signoff-19. The GDS, the netlists and the
SPEF files are built by `make views` and `make finish` and are not
committed. `doc/integration.rst` describes every view.
