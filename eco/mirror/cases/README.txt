The files in this folder are generated. The mirror case is written by revision B's copy of model/make_cases.py
from revision B's model, with eco/mirror/model.patch applied:

    make mirror-cases

which runs make mirror-source and then, from the project root,

    python3 build/mirror/src/model/make_cases.py --folder eco/mirror/cases mirror
