// Shared core types

package hpp_pkg;

  // Directory entry field change
  typedef enum logic [1:0] {
    CHANGE_FILL,
    CHANGE_INVALIDATE,
    CHANGE_MARK
  } change_kind_t;

  // Directory entry, one half of a way row
  localparam int ENTRY_VALID = 63;
  localparam int ENTRY_DIRTY = 62;
  localparam int ENTRY_TAG_HIGH = 61;
  localparam int ENTRY_TAG_LOW = 37;

endpackage
