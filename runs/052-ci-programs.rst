Run 052: CI on a runner without patch and rsync
===============================================

The change ``halt_on_error`` applies its patches to copies under ``build/``
with ``patch`` and refreshes them with ``rsync``. An earlier commit had taken
the step that installed both out of ``.ci/run``, because no patch was applied
to copies then, and the change brought them back without it. The CI trial of
run 047 passed only because this machine has both programs.

Every trial below ran ``.ci/run`` in a fresh clone with an empty HOME and only
PATH set, on this machine with the Debian packages ``patch`` and ``rsync``
removed (``dpkg -r --force-depends``), under an execve trace (``strace -f``)
that listed every program the run started.

Before the mend
---------------

``.ci/run`` of commit e5fda2f stopped with exit 2 after 611 s. Both sequences
failed at their first target that refreshes the patched copies:

::

  /bin/bash: line 3: patch: command not found
  make[2]: *** [Makefile:381: halt-on-error-src] Error 1
  make[1]: *** [Makefile:519: ci-lanes4] Error 1
  ...
  make[3]: *** [Makefile:381: halt-on-error-src] Error 1
  make[2]: *** [Makefile:503: ci-cfu-checks] Error 2
  make: *** [Makefile:507: ci] Error 2

The mend
--------

``.ci/run`` now holds one list of the programs from Debian's packages that
the checks run, directly or through the flow, the simulators and the sign-off
command, each with its package. It installs the package of any program that is
missing and then fails if one is still missing. The list came from the trace
of the failed trial, from the Makefile's and scripts' own calls (targets
outside CI included, such as ``cmp``, ``tar`` and ``wc``) and from the trace of
the first passing trial, which added ``xargs`` (the simulator's C++ builds run
it). Programs that only the installer or pip's optional probes start
(``apt-get``'s helpers, ``lsb_release``, ``rustc``) and the tools installed
outside Debian's packages (the sign-off command with its own Python, the
flow, the EDA tools) are not on the list; the EDA tools are checked by name
as before.

With ``rsync`` installed but left off PATH (a folder of links to every program
on PATH but ``rsync``), the program part of ``.ci/run`` installed nothing new
and failed as it should:

::

  installing rsync
  missing program: rsync (package rsync)
  exit 1

After the mend
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Commit
     - Result
     - Note
   * - e5fda2f
     - exit 2, 611 s
     - before the mend, ``patch: command not found``
   * - 1548197
     - exit 0, 1,030 s
     - installed ``patch`` and ``rsync``, then every check passed; its trace
       showed ``xargs``, which the list lacked
   * - 482f2ed
     - exit 0, 1,132 s
     - the final list; installed ``patch`` and ``rsync``, then every check
       passed

The passing trials printed ``installing patch rsync`` and apt's lines, then
ran every CI target. Their times include the trace. In the trace of the last
trial every program from Debian's packages is on the list, except those that
``apt-get`` started, the compiler's own passes (``cc1plus``, ``collect2``)
and ``klayout.bin``, which ``klayout`` of the tool check starts.
``cmp``, ``diff`` and ``ln`` are listed for targets outside CI, and ``g++``
beside ``c++``. No layout, sign-off run or RTL change was made.
