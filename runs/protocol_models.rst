Protocol models
===============

``make model`` runs both Murphi models with Rumur (C compiled with -O2 -mcx16, four or more threads,
a 300 s limit each). What they check and leave out is in the specification, half ownership.

.. list-table::
   :header-rows: 1

   * - run
     - model and size
     - states
     - time
     - result
   * - M1
     - write pipeline, 2 banks, D = 3, four tags, no map stage
     - 770,936
     - 163 s
     - no error
   * - M2
     - write pipeline, D = 3, three tags, map stage added
     - over 2,470,000
     - stopped at 300 s
     - not decided
   * - M3
     - write pipeline, D = 2, three tags, map stage
     - 1,738,374
     - 265 s
     - no error
   * - M4
     - half ownership, 2 halves, 2 table buffers, 2 banks
     - 296,329
     - 1 s
     - no error, liveness proved
   * - M5
     - write pipeline, D = 2, three tags, map stage, write relay, states in one normal form
     - 474,601
     - 91 s
     - no error
   * - M6
     - both models of commit d662fb5 (M4's and M5's sizes), ``make model`` on four threads
     - 296,329 and 474,601
     - 2 s and 110 s
     - no error, liveness proved

M2 followed an RTL change: the bank writes the map word and valid flag one edge after the data, and
the half control now waits that edge before a half enters READ. With the map stage added the model at
D = 2 also had to allow one more stall cycle (the stall bound rose from 4 to 5). A seeded bug that lands
a half one edge early fails in about a second with "memory write into a half in FREE or READ", and one
that pairs a strip's last token with the next strip's first fails after 547 states.

M5 (commit dd14227) adds the write relay between the crossbar and the bank input registers (design
review R18). Each state is stored in one normal form and the reader is cut down, as the
specification gives under Protocol models, so that the relay stage fits the 300 s limit. The stall
bound rose to 6 cycles and is now tight. M6 runs both models, unchanged since M5, on a later commit.
